source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
source eco/mapping.tcl

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# every cell of 4.0 with its place, to show that none is added, moved or resized
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places $block]

# The spares, their tie nets and the nets they join are dont_touch in 4.0, which the changes must lift. The used
# spares and those nets take it back afterwards, so that no later repair resizes or buffers them. A net that the
# mapping names is either one of its new nets or a net of 4.0, so a misspelt name stops the stage.
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "new net $name is already in the 4.0 database" }
}
set held {}
foreach {name pin net_name} $eco_connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL" && $net_name ni $eco_new_nets} { error "no net $net_name in the 4.0 database" }
    if {$net ne "NULL" && [$net isDoNotTouch]} { dict set held $net_name 1 }
}

global_route -start_incremental
set touched {}
set created {}
set changes [open $reports/eco41.connections w]
foreach {name pin net_name} $eco_connections {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name in the 4.0 database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_name -
    if {$old ne "NULL"} {
        set old_name [$old getName]
        if {[$old isDoNotTouch]} { dict set held $old_name 1 }
        $old setDoNotTouch 0
        $iterm disconnect
        dict set touched $old_name 1
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched $net_name 1
    puts $changes "$name/$pin $old_name -> $net_name"
}
close $changes

global_route -end_incremental -congestion_report_file $reports/eco41.congestion
route_changed_nets $reports/eco41.drc $min_routing_layer $max_routing_layer

foreach {name pin net_name} $eco_connections {
    if {[string match spare_* $name]} { [$block findInst $name] setDoNotTouch 1 }
}
dict for {name -} $held {
    [$block findNet $name] setDoNotTouch 1
}

# nothing placed differs from 4.0
set after [cell_places $block]
set faults {}
dict for {name place} $before {
    if {![dict exists $after $name]} {
        lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $place} {
        lappend faults "$name changed from $place to [dict get $after $name]"
    }
}
dict for {name place} $after {
    if {![dict exists $before $name]} { lappend faults "$name added" }
}
if {[llength $faults]} { error "the ECO changed cells: [join $faults {, }]" }

set violations [router_violations]
if {$violations} { error "$violations violations left after the ECO's routing" }
set wiring [wiring_faults]
if {$wiring} { error "$wiring wiring faults after the ECO's routing" }

set summary [open $reports/eco41.summary w]
puts $summary "cells_changed 0"
puts $summary "connections [expr {[llength $eco_connections] / 3}]"
puts $summary "nets_changed [dict size $touched]"
puts $summary "nets_new [llength $created]"
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring"
close $summary
set list [open $reports/eco41.nets w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list

write_stage eco41
write_verilog -remove_cells [concat $filler_cells $tap_master [dict keys $decap_cells]] $::env(BUILD)/eco41.v
puts [exec cat $reports/eco41.summary]
