proc read_design_libraries {{corner SS}} {
    global tech_lef cell_lefs macro_lefs dont_use_cells
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [liberty_files $corner] {
        read_liberty $lib
    }
    set_dont_use $dont_use_cells
}

# macro key -> {instance orientation}
proc macro_table {} {
    set table {}
    foreach {key name orientation} $::macros {
        dict set table $key [list $name $orientation]
    }
    return $table
}
proc macro {key} {
    lindex [dict get [macro_table] $key] 0
}

proc read_stage {name {corner SS}} {
    read_db $::env(BUILD)/$name.odb
    foreach lib [liberty_files $corner] {
        read_liberty $lib
    }
    set_dont_use $::dont_use_cells
    read_constraints $::env(SDC)
}

# Both modes at both corners in one session, so that repairs see setup at SS and hold at FF in func and
# shift together. Once the tree is built, set ::clock_tree_built first: the port budgets then count from the
# tree's mean arrival, which each SDC measures as it is read, so the wires are estimated before it.
set timing_scenes {func_SS func_FF shift_SS shift_FF}

proc mode_constraints {} {
    dict create func $::env(SDC) shift $::env(SHIFT_SDC)
}

proc read_stage_scenes {name} {
    read_db $::env(BUILD)/$name.odb
    set read {}
    foreach corner {SS FF} {
        foreach lib [liberty_files $corner] {
            if {$lib in $read} continue
            read_liberty $lib
            lappend read $lib
        }
    }
    set_dont_use $::dont_use_cells

    dict for {mode sdc} [mode_constraints] {
        set_mode $mode
        foreach corner {SS FF} {
            define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner]
        }
    }
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$built} {
        set_wire_parasitics
        estimate_parasitics -placement
    }
    dict for {mode sdc} [mode_constraints] {
        read_constraints $sdc $mode
        if {$built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# wire estimates, with clock wire on the tree's layers
proc set_wire_parasitics {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layers $::tree_wire_layers
}

# A constraint that matches nothing stops the flow. With several scenes in a mode, STA-1556 only says that a
# command without a scene took the first.
proc read_constraints {sdc {mode ""}} {
    tee -variable text [list read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $sdc]
    set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-(?!1556\M).*$} $text]
    if {[llength $faults]} {
        error "$sdc: [join $faults "\n"]"
    }
}

proc write_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
}

proc macro_top {} {
    set block [ord::get_db_block]
    set top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set top [expr {max($top, [[$inst getBBox] yMax])}] }
    }
    expr {$top / double([$block getDbUnitsPerMicron])}
}

proc track_pitch {layer} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set coords [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    expr {([lindex $coords 1] - [lindex $coords 0]) / double([$block getDbUnitsPerMicron])}
}

# layer and box of a port's first pin shape, in database units
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# flow checks: unconstrained endpoints, macros and supplies. Before legal placement the rails can only be
# checked as a floorplan.
proc check_flow {{legal 1}} {
    set faults {}

    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
        lappend faults "$count unconstrained endpoints:\n$text"
    }

    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} { lappend faults "macro $name is not placed" }
        if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "macro $name is turned [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro $name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no $type net" }
            }
        }
    }
    if {$open > 10} { lappend faults "[expr {$open - 10}] more supply pins unconnected" }
    foreach net {VDD VSS} {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} { lappend faults "$net: $message" }
    }

    if {[llength $faults]} {
        error "flow check failed:\n[join $faults \n]"
    }
    puts "flow check: endpoints constrained, [expr {[llength $boxes] / 5}] macros legal, supplies connected"
}

# timing, size and threshold mix of a placed stage; fillers count for nothing
proc report_placement_summary {prefix {scenes {}}} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set cell_area 0
    set macro_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $dbu2}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $dbu2 / $core_area}]

    set summary [open $prefix.summary w]
    puts $summary [format "cells %d" $cells]
    puts $summary [format "slvt_cells %d" $slvt]
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu2}]]
    puts $summary [format "macro_area_um2 %.1f" [expr {$macro_area / $dbu2}]]
    puts $summary [format "core_area_um2 %.1f" $core_area]
    puts $summary [format "utilization_pct %.2f" $utilization]
    puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    foreach scene $scenes {
        foreach {side check} {max setup min hold} {
            puts $summary [format "%s_wns_ps_%s %.1f" $check $scene [worst_slack -$side -scene $scene]]
            puts $summary [format "%s_tns_ps_%s %.1f" $check $scene [total_negative_slack -$side -scene $scene]]
        }
    }
    close $summary
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $prefix.endpoints
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $prefix.paths
    report_checks -path_delay min -group_path_count 5 -format end > $prefix.hold

    set summary [open $prefix.summary]
    puts [read $summary]
    close $summary
}
