source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_stage_scenes global_route
set_wire_parasitics
estimate_parasitics -global_routing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($decap_tile * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($tile)))}]
proc tile_of {x y} {
    global core tile columns
    expr {(($y - [$core yMin]) / $tile) * $columns + ($x - [$core xMin]) / $tile}
}

# Power of each standard cell at SS with one activity on every net, summed by tile. Only its share of the
# total is used, so the corner and the activity set the spread and not the amount.
set_power_activity -global -activity $decap_activity -duty 0.5
set scene [sta::cmd_scene]
set power {}
set total 0.0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set watts [lindex [sta::instance_power $cell $scene] 3]
    set box [$inst getBBox]
    set key [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set power $key [expr {([dict exists $power $key] ? [dict get $power $key] : 0.0) + $watts}]
    set total [expr {$total + $watts}]
}

# gaps of every row between the cells placed in it, split at tile edges
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    set x [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
        lassign $span x0 x1
        if {$x0 > [$box xMax]} { set x0 [$box xMax] }
        while {$x < $x0} {
            set edge [expr {min($x0, [$core xMin] + (($x - [$core xMin]) / $tile + 1) * $tile)}]
            set edge [expr {$x + (($edge - $x) / $site_width) * $site_width}]
            if {$edge <= $x} break
            dict lappend gaps [tile_of $x $y] [list $row $x $edge]
            set x $edge
        }
        set x [expr {max($x, $x1)}]
    }
}

# Each tile gets its share of the target by power. A gap keeps decap_gap_reserve sites free for the repair
# after routing, and decaps fill the rest, the largest cell first. What a tile cannot hold goes to the tiles
# with room left, the most powerful first.
set cells [lsort -stride 2 -index 1 -real -decreasing $decap_cells]
set placed 0
set placed_ff 0.0
set area 0
set serial 0
set free {}
proc fill {key want} {
    global gaps free cells db block site_width decap_gap_reserve placed area serial
    set got 0.0
    set left {}
    foreach gap [expr {[dict exists $free $key] ? [dict get $free $key] : [dict get $gaps $key]}] {
        lassign $gap row x0 x1
        set end [expr {$x1 - $decap_gap_reserve * $site_width}]
        foreach {name farads} $cells {
            set master [$db findMaster $name]
            while {$got < $want && $x0 + [$master getWidth] <= $end} {
                set inst [odb::dbInst_create $block $master [format "decap_%d" $serial]]
                incr serial
                $inst setOrient [$row getOrient]
                $inst setLocation $x0 [[$row getBBox] yMin]
                $inst setPlacementStatus LOCKED
                set x0 [expr {$x0 + [$master getWidth]}]
                set got [expr {$got + $farads}]
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                incr placed
            }
        }
        lappend left [list $row $x0 $x1]
    }
    dict set free $key $left
    return $got
}
set short 0.0
dict for {key watts} $power {
    if {![dict exists $gaps $key]} continue
    set want [expr {1000.0 * $decap_target_pf * $watts / $total}]
    set got [fill $key $want]
    set placed_ff [expr {$placed_ff + $got}]
    set short [expr {$short + max(0.0, $want - $got)}]
}
set spilled $short
foreach {key watts} [lsort -stride 2 -index 1 -real -decreasing $power] {
    if {$short <= 0 || ![dict exists $gaps $key]} continue
    set got [fill $key $short]
    set placed_ff [expr {$placed_ff + $got}]
    set short [expr {$short - $got}]
}
add_global_connection -net VDD -inst_pattern decap_.* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern decap_.* -pin_pattern {^VSS$} -ground
global_connect
check_placement

set reports $::env(BUILD)/reports
file mkdir $reports
set summary [open $reports/decap.summary w]
puts $summary [format "decap_cells %d" $placed]
puts $summary [format "decap_pf %.1f" [expr {$placed_ff / 1000.0}]]
puts $summary [format "decap_target_pf %.1f" $decap_target_pf]
puts $summary [format "decap_moved_pf %.1f" [expr {$spilled / 1000.0}]]
puts $summary [format "decap_short_pf %.1f" [expr {max(0.0, $short) / 1000.0}]]
puts $summary [format "decap_area_um2 %.1f" [expr {$area / double($dbu) / $dbu}]]
close $summary
puts [exec cat $reports/decap.summary]
write_stage decap
