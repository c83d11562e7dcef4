source flow/settings.tcl
source flow/common.tcl
read_stage scan_stitch

source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
estimate_parasitics -placement

# slew, load and fanout, setup, then legal sites
repair_design
repair_timing -setup
detailed_placement
check_placement
optimize_mirroring
estimate_parasitics -placement
check_flow

set reports $::env(BUILD)/reports
file mkdir $reports
report_placement_summary $reports/detail_place
write_stage detail_place
write_verilog $::env(BUILD)/detail_place.v
