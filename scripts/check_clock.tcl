# openroad -exit scripts/check_clock.tcl, with DEF naming a design with a built tree, and SPEF if it is routed
source flow/settings.tcl

# targets of the specification's clock plan, at SS
set target_insertion 350.0
set target_skew 80.0
set sram_clock_pin clk

foreach lib [liberty_files SS] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)
set ::clock_tree_built 1
read_sdc constraints/ddnp_func.sdc
set_propagated_clock [all_clocks]
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    read_spef $env(SPEF)
    set wires "extracted wires"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layers $tree_wire_layers
    estimate_parasitics -placement
    set wires "estimated wires"
}

set passed 0
set failed 0
proc judge {name faults {note ""}} {
    if {[llength $faults]} {
        incr ::failed
        puts "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " (and [expr {[llength $faults] - 10}] more)" : ""}]"
    } else {
        incr ::passed
        puts "PASS $name[expr {$note ne "" ? " ($note)" : ""}]"
    }
}

# late arrival of the clock's rising edge at a pin, in ps; empty if the edge does not reach it
proc late_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $late]} {
        return $late
    }
    return ""
}

# SRAM clock pins, each on the clock that reaches it
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -quiet "[$inst getName]/$sram_clock_pin"]
    if {![llength $pin]} {
        puts "FAIL sram pins: [$inst getName] has no pin $sram_clock_pin"
        exit 1
    }
    lappend srams $pin
}
set sram_names [lmap pin $srams { get_full_name $pin }]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name $pin] ni $sram_names} { lappend pins $pin }
    }
    set sram_count 0
    foreach pin $srams {
        if {[late_arrival $pin $name] ne ""} {
            lappend pins $pin
            incr sram_count
        }
    }

    set faults {}
    set times {}
    foreach pin $pins {
        set time [late_arrival $pin $name]
        if {$time eq ""} {
            lappend faults "[get_full_name $pin] gets no rising edge"
            continue
        }
        lappend times [list $time [get_full_name $pin]]
    }
    if {![llength $times]} {
        judge "$name tree" [list "no register or SRAM pin"]
        continue
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    set skew [expr {$latest - $earliest}]
    if {$latest <= 0} { lappend faults "no clock tree: the latest pin is at $latest ps" }
    if {$latest > $target_insertion} { lappend faults [format "insertion %.1f ps over %.0f ps at %s" $latest $target_insertion $last] }
    if {$skew > $target_skew} {
        lappend faults [format "skew %.1f ps over %.0f ps, from %s at %.1f ps to %s at %.1f ps" \
            $skew $target_skew $first $earliest $last $latest]
    }
    judge "$name tree" $faults [format "%d pins, %d of them SRAM, insertion %.1f ps, skew %.1f ps, earliest %s, latest %s" \
        [llength $times] $sram_count $latest $skew $first $last]
}

# every SRAM sits on some tree
set faults {}
foreach pin $srams {
    set found 0
    foreach clock [all_clocks] {
        if {[late_arrival $pin [get_name $clock]] ne ""} { set found 1 }
    }
    if {!$found} { lappend faults "[get_full_name $pin] is on no clock" }
}
judge "sram pins" $faults "[llength $srams] SRAMs"

puts "check_clock: $passed passed, $failed failed, at SS on $wires"
if {$failed} { exit 1 }
