source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_stage_scenes eco

# fill every gap in the rows
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# the router's check and the wiring again, with the fillers in
set reports $::env(BUILD)/reports
file mkdir $reports
set violations [router_violations]
if {$violations} { error "$violations router violations after fill" }
set wiring [wiring_faults]
if {$wiring} { error "$wiring wiring faults" }

# The database and the DEF are written before extraction, which drops the router's patches.
write_stage final
write_verilog -remove_cells [concat $filler_cells $tap_master [dict keys $decap_cells]] $::env(BUILD)/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
read_spef $::env(BUILD)/final.spef
check_flow
report_placement_summary $reports/final $timing_scenes
set summary [open $reports/final.summary a]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $wiring"
close $summary
