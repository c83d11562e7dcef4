# sta -exit scripts/check_views.tcl, with ROLE (model or block), CORNER, NETLIST, SPEF, MODEL, SDC and OUT_DIR:
# each port's times, into OUT_DIR/ports_ROLE.txt
source flow/settings.tcl

set role $::env(ROLE)
set corner $::env(CORNER)
set netlist $::env(NETLIST)

foreach lib [liberty_files $corner] { read_liberty $lib }

# The block is timed as its own top. Below a wrapper, the SPEF's port nodes name the wrapper's pins, and the
# port nets lose their resistance.
if {$role eq "block"} {
    read_verilog $netlist
    link_design ddnp
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set start [string first "module ddnp (" $text]
    set end [string first "endmodule" $text $start]
    if {$start < 0 || $end < 0} { error "$netlist: no module ddnp" }
    set module [string range $text $start $end]
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [string range $module 13 [string first ";" $module]]]
    set wrapper [open $::env(OUT_DIR)/wrapper.v w]
    puts $wrapper "module ddnp_wrap ([join $names {, }]);"
    foreach line [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $module] {
        puts $wrapper $line
    }
    puts $wrapper "  ddnp u_ddnp ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $wrapper endmodule
    close $wrapper
    read_verilog $::env(OUT_DIR)/wrapper.v
    link_design ddnp_wrap
}

# The same constraints in both sessions, derates included, because the model leaves them to the level above.
# The block's loads count once its SPEF is read again.
set ::clock_tree_built [expr {$role eq "block"}]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$role eq "block"} {
    read_spef $::env(SPEF)
}

# Times at the port in ps by clock: for an input, the latest (setup) or earliest (hold) arrival that the
# captures of that clock allow, and for an output, the latest or earliest arrival launched by it.
proc input_times {side edge port} {
    set times {}
    foreach clock [all_clocks] {
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay $side] {
            set start [[$end path] start_path]
            if {$start eq "NULL"} { error "a path from $port without a start" }
            set time [expr {([$end data_required_time] - [$end data_arrival_time] + [$start arrival]) * 1e12}]
            dict lappend times [get_name $clock] $time
        }
    }
    return $times
}

# Paths to an output are found from the port back, which is far quicker than from each clock forward.
proc output_times {side edge port} {
    set times {}
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} continue
        dict lappend times [get_name $clock] [expr {[$end data_arrival_time] * 1e12}]
    }
    return $times
}

set table [open $::env(OUT_DIR)/ports_${role}.txt w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            dict for {clock times} [input_times max $edge $port] {
                puts $table [format "%s setup %s %s %.2f" $port $edge $clock [tcl::mathfunc::min {*}$times]]
            }
            dict for {clock times} [input_times min $edge $port] {
                puts $table [format "%s hold %s %s %.2f" $port $edge $clock [tcl::mathfunc::max {*}$times]]
            }
        } elseif {$direction eq "output"} {
            dict for {clock times} [output_times max $edge $port] {
                puts $table [format "%s max %s %s %.2f" $port $edge $clock [tcl::mathfunc::max {*}$times]]
            }
            dict for {clock times} [output_times min $edge $port] {
                puts $table [format "%s min %s %s %.2f" $port $edge $clock [tcl::mathfunc::min {*}$times]]
            }
        }
    }
}
close $table
puts "check_views: $role at $corner, [llength [get_ports *]] ports"
