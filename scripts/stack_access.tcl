# openroad -exit scripts/stack_access.tcl, with LEF (the block's abstract), LIB (one of its models) and OUT (a
# folder), and PITCH in um (the die height if unset): four copies stacked in R0 on the kit's tracks, the lowest
# one on the grid, and the side pins of each copy routed to pins of a top level by the detailed router
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(LEF)
read_liberty $::env(LIB)

set master [[ord::get_db] findMaster ddnp]
if {$master eq "NULL"} { error "$::env(LEF) has no macro ddnp" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pitch [expr {[info exists ::env(PITCH)] && $::env(PITCH) ne "" ? $::env(PITCH) : $height}]

# every west and east pin of every copy on a top-level port of its own; the bus twins abut and need no wire
set side {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[string match bus_* [$mterm getName]]} continue
    lappend side [$mterm getName] [string tolower [$mterm getIoType]]
}
set netlist $::env(OUT)/stack.v
set channel [open $netlist w]
set ports {}
set lines {}
for {set copy 0} {$copy < 4} {incr copy} {
    set buses {}
    foreach {name direction} $side {
        set port "c${copy}_[string map {[ _ ] {}} $name]"
        lappend ports $port
        lappend lines "  $direction $port;"
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict set buses $base $bit $port
        } else {
            dict set buses $name {} $port
        }
    }
    set connections {}
    dict for {base bits} $buses {
        if {[dict exists $bits {}]} {
            lappend connections ".$base\([dict get $bits {}]\)"
        } else {
            set wires [lmap bit [lsort -integer -decreasing [dict keys $bits]] { dict get $bits $bit }]
            lappend connections ".$base\(\{[join $wires {, }]\}\)"
        }
    }
    lappend lines "  ddnp u$copy ([join $connections {, }]);"
}
puts $channel "module stack ([join $ports {, }]);"
puts $channel [join $lines \n]
puts $channel endmodule
close $channel
read_verilog $netlist
link_design stack

# The lowest copy sits 9.984 um up and 19.968 um in, whole numbers of M4 to M7 tracks, so that its pins are on
# the grid. Copy 0 is at the top.
set bottom 9.984
set side_margin 19.968
set die [list 0 0 [expr {2 * $side_margin + $width}] [expr {2 * $bottom + 3 * $pitch + $height}]]
initialize_floorplan -die_area $die -core_area $die -site $site
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
for {set copy 0} {$copy < 4} {incr copy} {
    set inst [$block findInst u$copy]
    $inst setOrient R0
    $inst setLocation [expr {round($side_margin * $dbu)}] [expr {round(($bottom + (3 - $copy) * $pitch) * $dbu)}]
    $inst setPlacementStatus FIRM
}

# each top-level pin level with its copy's pin, on the same layer, at the nearer die edge
set die_east [lindex $die 2]
foreach term [$block getBTerms] {
    set iterm [lindex [[$term getNet] getITerms] 0]
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {[$box xMin] > $die_east * $dbu / 2 ? $die_east : 0}]
    place_pin -pin_name [$term getName] -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
}

set_routing_layers -signal M2-M7
global_route
set drc $::env(OUT)/route.drc
detailed_route -output_drc $drc
if {![file exists $drc] || [file size $drc] > 0} { error "the router left violations, listed in $drc" }
puts "stack_access: [llength $ports] side pins of four copies at a pitch of $pitch um routed"
