source flow/settings.tcl
source flow/common.tcl

# one corner and one mode, as sign-off times them
set corner $::env(CORNER)
read_db $::env(BUILD)/final.odb
foreach lib [liberty_files $corner] {
    read_liberty $lib
}

# The SDC measures the tree as it is read, so the wires come first. Loads that it sets are timed only once
# the SPEF is read again.
read_spef $::env(BUILD)/final.spef
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/final.spef

set prefix $::env(BUILD)/reports/timing_$::env(MODE)_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $prefix.setup
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $prefix.paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $prefix.hold
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $prefix.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits
report_clock_skew > $prefix.skew

set summary [open $prefix.summary w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
