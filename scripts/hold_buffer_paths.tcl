# openroad -exit scripts/hold_buffer_paths.tcl, with DEF and SPEF naming a routed design, MODE func or shift and
# OUT the report: the shortest path through each hold buffer at FF, counted by the clock trees of its ends
source flow/settings.tcl

foreach lib [liberty_files FF] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)
set ::clock_tree_built 1
read_sdc constraints/ddnp_$env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# the clock port whose tree reaches a register's clock pin
proc clock_root {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} break
    }
    if {$iterm eq "NULL"} { return port }
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port behind [$inst getName]"
}

proc end_root {pin} {
    if {[get_property $pin is_port]} { return port }
    clock_root [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

set counts {}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    incr buffers
    set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min]
    if {![llength $paths]} {
        dict incr counts "untimed"
        continue
    }
    set path [lindex $paths 0]
    set from [end_root [get_property $path startpoint]]
    set to [end_root [get_property $path endpoint]]
    dict incr counts "$from to $to"
}
if {!$buffers} { error "no hold buffer found in $env(DEF)" }

set report [open $env(OUT) w]
puts $report "hold_buffers $buffers"
dict for {ends count} [lsort -stride 2 $counts] {
    puts $report "$ends $count"
}
close $report
puts [exec cat $env(OUT)]
