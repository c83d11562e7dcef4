# The layout tool's own commands behind the flow's steps, sourced by the stage scripts through LAYOUT_HOOKS.
# Another tool's make include names a file of its own with the same procs.

# trees from buffers alone, with their skew bounded, since the tool spends unbounded skew on timing
proc build_clock_trees {buffers root max_skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -no_inverters -max_skew $max_skew
}

# later repairs keep the buffers at the ports
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# slew and load, nets of ports under case analysis too, which are left out otherwise
proc repair_all_limits {} {
    repair_design -case_ports
}

# extraction handed straight to the timer
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# violations of the routed design by the router's own check, cells and fixed wires included
proc router_violations {} {
    tee -variable text {detailed_route -check_only}
    if {![regexp {.*Number of violations = (\d+)} $text -> count]} { error "the router's check gave no count" }
    return $count
}

# opens, dead ends and rings in the wiring
proc wiring_faults {} {
    check_wiring
}

# hold buffers only where an end misses the margin, none to pad ends that meet it
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# no extra delay where inputs of a gate that carry one signal switch together, since sign-off's timer adds none
proc ignore_simultaneous_switching {} {
    set_joint_inputs 0
}

# detailed routing of the nets without wire or with unsound wire alone, every sound wire loaded as it stands,
# without the timer, which the incremental route of a fix in metal does not need
proc route_changed_nets {drc bottom top} {
    detailed_route -output_drc $drc -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -verbose 1
}
