# openroad -exit tests/cases/shifted_bus_pin.tcl, with DEF and OUT: a placed design whose bus_out_data[5]
# stands one M5 track east of its north twin, which check_floorplan must refuse
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm {bus_out_data[5]}] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 0.048}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
place_pin -pin_name {bus_out_data[5]} -layer M5 -location [list $x $y] -force_to_die_boundary
write_def $env(OUT)
