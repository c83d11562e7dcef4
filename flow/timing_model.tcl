source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)

# One corner a session: with several loaded, a model takes the slow corner's clock-to-output.
set corner $::env(CORNER)
read_db $::env(VIEW_DB)
foreach lib [liberty_files $corner] {
    read_liberty $lib
}

# Sign-off's timer, which reads the models at the level above, adds no delay for simultaneous switching at a
# gate's inputs, so none goes into the arcs. With it, an OA332 on the path from apb_psel put 9 ps into that
# setup arc.
ignore_simultaneous_switching

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF. The SDC measures the tree as it
# is read, so the wires come first, and its loads count once the SPEF is read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_checks -path_delay min_max -group_path_count 3 -format end
write_timing_model -library_name [file rootname [file tail $::env(OUT)]] -cell_name ddnp $::env(OUT)
