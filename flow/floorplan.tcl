source flow/settings.tcl
source flow/common.tcl

read_design_libraries
read_verilog $env(NETLIST)
link_design $design
read_constraints $env(SDC)

# die and core
lassign $core_margin bottom top left right
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space [list $bottom $top $left $right]
source $platform/openRoad/make_tracks.tcl
align_tracks

# macros flush with the south core edge, columns from west to east
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]

set found [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]
dict for {key spec} [macro_table] {
    if {[lindex $spec 0] ni $found} { error "macro [lindex $spec 0] not found in the netlist" }
}
if {[llength $found] != [dict size [macro_table]]} { error "netlist has macros [lsort $found]" }

proc macro_width {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc macro_height {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set sb0_x [expr {$core_x + $apb_strip + $macro_halo}]
set sb1_x [expr {$sb0_x + [macro_width [macro sb0]] + 2 * $macro_halo + $capture_channel}]
set pa_x [expr {$sb1_x + [macro_width [macro sb1]] + $macro_gap}]
set st1_x [expr {$core_east - [macro_width [macro st1]]}]
set st0_x [expr {$st1_x - 2 * $macro_halo - $statistics_channel - [macro_width [macro st0]]}]

set origin [dict create \
    sb0 [list $sb0_x $core_y] \
    sb1 [list $sb1_x $core_y] \
    pa0 [list $pa_x $core_y] \
    pa1 [list $pa_x [expr {$core_y + [macro_height [macro pa0]] + $macro_stack_gap}]] \
    st0 [list $st0_x $core_y] \
    st1 [list $st1_x $core_y]]
dict for {key spec} [macro_table] {
    lassign $spec name orientation
    place_macro -macro_name $name -location [dict get $origin $key] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# hard blockages over each macro and its halo, so that global placement keeps out of the halos as well
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] / double($dbu) - $macro_halo, $core_x)}]
    set y0 [expr {max([$box yMin] / double($dbu) - $macro_halo, $core_y)}]
    set x1 [expr {min([$box xMax] / double($dbu) + $macro_halo, $core_east)}]
    set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# rows stop a halo short of every macro, and no piece under the least width stays
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

report_design_area
write_stage floorplan
