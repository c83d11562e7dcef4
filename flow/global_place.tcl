source flow/settings.tcl
source flow/common.tcl
read_stage spares

source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

global_placement -timing_driven -skip_io -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max
write_stage global_place
