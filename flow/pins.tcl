source flow/settings.tcl
source flow/common.tcl
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# west edge, south to north, with the clock at the middle of the edge
set west [concat \
    [bus scan_out 8] [bus scan_in 8] scan_en test_mode \
    [bus apb_pwdata 32] \
    rst_n clk pclk presetn \
    [bus apb_paddr 12] apb_psel apb_penable apb_pwrite \
    [bus apb_prdata 32] apb_pready apb_pslverr]
set fixed_layer {clk pclk rst_n presetn}
set corner 2.0
set pitch [expr {($die_height - 2 * $corner) / ([llength $west] - 1)}]
set index 0
foreach name $west {
    set layer [expr {$name in $fixed_layer ? $clock_layer : [lindex $west_layers [expr {$index % 2}]]}]
    place_pin -pin_name $name -layer $layer -location [list 0 [expr {$corner + $index * $pitch}]] -force_to_die_boundary
    incr index
}

# east edge, in the north row region above the statistics store
set east [concat det_valid det_first det_last det_bit [bus det_llr 6]]
set north_rows [expr {[macro_top] + $macro_halo}]
set pitch [expr {($die_height - $corner - $north_rows) / [llength $east]}]
set index 0
foreach name $east {
    set layer [lindex $east_layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $die_width [expr {$north_rows + ($index + 0.5) * $pitch}]] -force_to_die_boundary
    incr index
}

# bus column in the capture channel, each south pin exactly under its north twin
set sb0 [[$block findInst [macro sb0]] getBBox]
set sb1 [[$block findInst [macro sb1]] getBBox]
set channel_middle [expr {([$sb0 xMax] + [$sb1 xMin]) / 2.0 / $dbu}]
set fields {valid first slot data}
set north {}
foreach field $fields {
    set port [$block findBTerm bus_in_$field]
    if {$port ne "NULL"} {
        lappend north bus_in_$field
    } else {
        lappend north {*}[lsort -dictionary [lmap term [$block getBTerms] {
            set name [$term getName]
            if {[string match "bus_in_$field\\\[*" $name]} { set name } else continue
        }]]
    }
}
set step [expr {$bus_pitch_tracks * [track_pitch $bus_layer]}]
set first_x [expr {$channel_middle - ([llength $north] - 1) * $step / 2.0}]
set index 0
foreach name $north {
    set twin [string map {bus_in_ bus_out_} $name]
    set x [expr {$first_x + $index * $step}]
    place_pin -pin_name $name -layer $bus_layer -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name $twin -layer $bus_layer -location [list $x 0] -force_to_die_boundary
    incr index
}
foreach name $north {
    set twin [string map {bus_in_ bus_out_} $name]
    lassign [pin_box $name] layer x0 y0 x1 y1
    lassign [pin_box $twin] twin_layer u0 v0 u1 v1
    if {$layer ne $twin_layer || $x0 != $u0 || $x1 != $u1} {
        error "$twin is not under $name"
    }
}

set unplaced [lmap term [$block getBTerms] { if {[$term getFirstPinPlacementStatus] eq "NONE"} { $term getName } else continue }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

write_stage pins
