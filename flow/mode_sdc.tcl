source flow/settings.tcl
source flow/common.tcl
read_db $::env(VIEW_DB)
foreach lib [liberty_files SS] {
    read_liberty $lib
}

# the port budgets as the routed tree sets them, written out with their reference pins
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
