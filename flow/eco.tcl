source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
# the routed database before this stage: detail_route, or a functional ECO's patch
set source [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "detail_route"}]
read_stage_scenes $source
set_wire_parasitics

set reports $::env(BUILD)/reports
file mkdir $reports
set spef $::env(BUILD)/eco.spef

# parasitics of the routed wires, read for each scene's corner on its own
proc read_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene $::timing_scenes {
        read_spef -corner $scene $spef
    }
}

# worst and total slack of every scene, setup and hold
proc scene_slacks {} {
    set slacks {}
    foreach scene $::timing_scenes {
        foreach side {max min} {
            dict set slacks $scene $side [list [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
        }
    }
    return $slacks
}

# setup under its margin at SS or under zero at FF; hold under its margin at FF or under zero at SS
proc misses {slacks side} {
    set margin [expr {$side eq "max" ? $::setup_margin : $::hold_margin}]
    set margin_corner [expr {$side eq "max" ? "SS" : "FF"}]
    dict for {scene sides} $slacks {
        set worst [lindex [dict get $sides $side] 0]
        if {$worst < 0 || ([string match *_$margin_corner $scene] && $worst < $margin)} { return 1 }
    }
    return 0
}

# instance -> master and location, and the signal nets of each instance
proc cell_table {} {
    set table {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend nets [$net getName]
    }
    return $nets
}

read_routed_parasitics $spef
set before [scene_slacks]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end > $reports/eco_before.hold
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end > $reports/eco_before.setup

set setup_repair [misses $before max]
set hold_repair [misses $before min]
if {!$setup_repair && !$hold_repair} {
    puts "eco: every scene meets its margins on the extracted wires, nothing to repair; the routed database passes unchanged"
    # The copies take the time of this run, since a copy keeps its source's time, older than this stage's
    # inputs file, and make would then run the stage again at every call.
    file copy -force $::env(BUILD)/$source.odb $::env(BUILD)/eco.odb
    file copy -force $::env(BUILD)/$source.def $::env(BUILD)/eco.def
    exec touch $::env(BUILD)/eco.odb $::env(BUILD)/eco.def
    set after $before
    set changes {sized 0 added 0 moved 0 removed 0 rerouted 0}
} else {
    set cells [cell_table]
    set block [ord::get_db_block]
    set cell_nets {}
    foreach inst [$block getInsts] {
        dict set cell_nets [$inst getName] [signal_nets $inst]
    }

    # sizing first, then buffers where sizing leaves setup short, then hold at the ends that miss its margin
    global_route -start_incremental
    if {$setup_repair} {
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_repair} {
        repair_hold_misses $hold_margin
    }

    # only new and resized cells move in legalisation
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # wires of every net whose cells changed, were added or moved
    set sized {}
    set added {}
    set moved {}
    set removed {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name]} {
            lappend added $name
        } elseif {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
            lappend sized $name
        } elseif {[dict get $cells $name] ne $now} {
            lappend moved $name
        } else {
            continue
        }
        foreach net [signal_nets $inst] {
            dict set touched $net 1
        }
    }
    dict for {name nets} $cell_nets {
        if {[$block findInst $name] ne "NULL"} continue
        lappend removed $name
        foreach net $nets {
            dict set touched $net 1
        }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $reports/eco.congestion

    detailed_route -output_drc $reports/eco.drc -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    set violations [router_violations]
    if {$violations} { error "$violations violations left after the ECO's routing" }

    read_routed_parasitics $spef
    set after [scene_slacks]
    set changes [list sized [llength $sized] added [llength $added] moved [llength $moved] \
        removed [llength $removed] rerouted $rerouted]

    set list [open $reports/eco.cells w]
    foreach {kind names} [list sized $sized added $added moved $moved removed $removed] {
        foreach name $names {
            set inst [$block findInst $name]
            set was [expr {[dict exists $cells $name] ? [lindex [dict get $cells $name] 0] : "-"}]
            set now [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
            puts $list "$kind $name $was $now"
        }
    }
    close $list
    write_stage eco
}

# before and after, for the run record
set summary [open $reports/eco.summary w]
dict for {kind count} $changes {
    puts $summary "$kind $count"
}
foreach scene $timing_scenes {
    foreach {side check} {max setup min hold} {
        lassign [dict get $before $scene $side] worst total
        lassign [dict get $after $scene $side] worst_after total_after
        puts $summary [format "%s_%s_wns_ps %.1f %.1f" $check $scene $worst $worst_after]
        puts $summary [format "%s_%s_tns_ps %.1f %.1f" $check $scene $total $total_after]
    }
}
close $summary
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end > $reports/eco_after.hold
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end > $reports/eco_after.setup
puts [exec cat $reports/eco.summary]
