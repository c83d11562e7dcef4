source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_stage_scenes decap
set_wire_parasitics

set reports $::env(BUILD)/reports
file mkdir $reports
# route only what global routing left clean and nearly in time: func setup at SS, hold at FF in both modes.
# Shift setup, at ten times the period, is judged in the final reports.
estimate_parasitics -global_routing
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
set bound [expr {-$route_slack_share * $period}]
foreach {side scene} {max func_SS min func_FF min shift_FF} {
    set slack [worst_slack -$side -scene $scene]
    if {$slack < $bound} {
        error [format "%s slack %.1f ps at %s on the global routes, under %.1f ps" $side $slack $scene $bound]
    }
}

detailed_route -output_drc $reports/detail_route.drc -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [router_violations]
if {$violations} { error "$violations violations left after detailed routing" }

# timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules
check_flow
report_placement_summary $reports/detail_route $timing_scenes
set summary [open $reports/detail_route.summary a]
puts $summary "router_violations $violations"
close $summary
write_stage detail_route
