# sta -exit scripts/clock_latency.tcl, with CORNER (SS, TT or FF), NETLIST and SPEF of the routed block, and SDC
# (constraints/ddnp_func.sdc if unset): insertion delay, skew and mean arrival of each clock at one corner
source flow/settings.tcl

set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/ddnp_func.sdc"}]
foreach name {NETLIST SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { error "$name is not set or not readable" }
}

foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ddnp

# The SDC measures the tree as it is read, so the wires come first, and its loads count once the SPEF is read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# early and late arrival of the clock's rising edge at a pin, in ps; empty if the edge does not reach it
proc arrivals {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
        return [list $early $late]
    }
    return ""
}

set srams {}
foreach inst [get_cells *] {
    if {[string match fakeram_* [get_property [get_lib_cells -of_objects $inst] name]]} {
        set pin [get_pins -quiet "[get_full_name $inst]/clk"]
        if {![llength $pin]} { error "[get_full_name $inst] has no clock pin" }
        lappend srams $pin
    }
}
if {[llength $srams] != 6} { error "found [llength $srams] SRAM clock pins, not 6" }
set sram_names [lmap pin $srams { get_full_name $pin }]

# registers and the SRAM pins that the clock reaches, counted as check_clock.tcl counts them
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name $pin] ni $sram_names} { lappend pins $pin }
    }
    set sram_count 0
    foreach pin $srams {
        if {[arrivals $pin $name] ne ""} {
            lappend pins $pin
            incr sram_count
        }
    }

    set late {}
    set early {}
    foreach pin $pins {
        set times [arrivals $pin $name]
        if {$times eq ""} { error "[get_full_name $pin] gets no rising edge of $name" }
        lappend early [lindex $times 0]
        lappend late [list [lindex $times 1] [get_full_name $pin]]
    }
    if {![llength $late]} { error "$name reaches no register or SRAM pin" }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late 0] earliest first
    lassign [lindex $late end] latest last
    set mean [mean_clock_arrival $name]

    set text "%s %s: %d pins, %d of them SRAM, insertion %.1f ps, skew %.1f ps,"
    append text " earliest early arrival %.1f ps, mean arrival %.1f ps"
    puts [format "clock_latency $text" $name $corner [llength $late] $sram_count $latest \
        [expr {$latest - $earliest}] [tcl::mathfunc::min {*}$early] $mean]
    puts "  earliest $first, latest $last"
}
