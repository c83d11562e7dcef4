# openroad -exit flow/picture.tcl, with DEF and PNG in the environment, and NETS naming the wires to draw
# (Signal, Clock) if any
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

# cells and macros, without the grid
set wires [expr {[info exists env(NETS)] ? $env(NETS) : {}}]
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {"Signal" in $wires}]] \
    -display_option [list Nets/Clock [expr {"Clock" in $wires}]] \
    -display_option {Misc/Instances/names true} \
    $env(PNG)
