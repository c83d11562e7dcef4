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

# scan enable tree, timed in shift mode alone
if {$::env(MODE) eq "shift"} {
    set source [get_ports scan_en]
    set start [get_property $source arrival_max]
    set latest ""
    set latest_delay -1
    set pins 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "name == SE"] {
        incr pins
        set delay [expr {[get_property $pin arrival_max] - $start}]
        if {$delay > $latest_delay} {
            set latest_delay $delay
            set latest [get_full_name $pin]
        }
    }
    if {!$pins} { error "no SE pin found" }
    report_checks -from $source -path_delay max -group_path_count 3 -sort_by_slack > $prefix.scan_en
    report_checks -from $source -path_delay min -group_path_count 3 -sort_by_slack >> $prefix.scan_en
    set summary [open $prefix.summary a]
    puts $summary [format "scan_en_pins %d" $pins]
    puts $summary [format "scan_en_setup_wns_ps %.1f" [get_property $source slack_max]]
    puts $summary [format "scan_en_hold_wns_ps %.1f" [get_property $source slack_min]]
    puts $summary [format "scan_en_latest_ps %.1f %s" $latest_delay $latest]
    close $summary
}
