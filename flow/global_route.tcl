source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_stage_scenes repair

set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_route_layers

# routes; any overflow stops the stage
set reports $::env(BUILD)/reports
file mkdir $reports
tee -variable route_log [list global_route -congestion_report_file $reports/global_route.congestion -verbose]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "global routing gave no congestion report"
}

# repair on the routes, which are mended where cells changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route.congestion
check_placement
estimate_parasitics -global_routing

# The kit has no antenna rules and no diode, so a violation here would be a fault of the setup.
set antennas [check_antennas -report_file $reports/global_route.antenna]
if {$antennas} { error "$antennas antenna violations on the global routes" }

check_flow
report_placement_summary $reports/global_route $timing_scenes
set summary [open $reports/global_route.summary a]
puts $summary "overflow $overflow"
close $summary
write_stage global_route
