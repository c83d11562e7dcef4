# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS
lassign $argv file_list sdc out_dir threads
source flow/settings.tcl

set_thread_count $threads
foreach lib [liberty_files SS] {
    read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform/setRC.tcl

# file list: one source a line, +incdir+ and // comments allowed
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dirs]} {
        lappend includes {*}[split [string trimright $dirs +] +]
    } else {
        lappend sources $line
    }
}
close $handle
foreach dir $includes {
    read_rtl -include $dir
}
read_rtl -top $design {*}$sources

# keep every register of the text, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/$design.v
