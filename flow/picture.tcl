# openroad -exit flow/picture.tcl, with DEF and PNG in the environment, and NETS naming the wires to draw
# (Signal, Clock) if any
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

# a frame 2 um outside each spare cluster, in pixels of the picture, for the caller to draw
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set die [$block getDieArea]
set scale [expr {3600.0 / [$die dx]}]
set margin [expr {2.0 * $dbu}]
set handle [open $env(PNG).spares w]
dict for {cluster box} $clusters {
    lassign $box x0 y0 x1 y1
    puts $handle [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {($x0 - $margin) * $scale}] \
        [expr {([$die yMax] - $y1 - $margin) * $scale}] [expr {($x1 + $margin) * $scale}] \
        [expr {([$die yMax] - $y0 + $margin) * $scale}]]
}
close $handle

# Cells and macros, without the grid. A cell narrower than a pixel is not drawn, so the picture is drawn four
# times wider than it is shown and scaled down afterwards.
set wires [expr {[info exists env(NETS)] ? $env(NETS) : {}}]
save_image -width 3600 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {"Signal" in $wires}]] \
    -display_option [list Nets/Clock [expr {"Clock" in $wires}]] \
    -display_option {Misc/Instances/names true} \
    $env(PNG)
