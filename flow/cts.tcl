source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
read_stage_scenes detail_place

set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_route_layers

# a buffer between each port and the logic it meets, which later repairs keep; registers and lone
# repeaters at ports stay as they are
proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}
set buffered {}
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] in {clk pclk} || [$net getSigType] in {POWER GROUND}} continue
    set masters [lmap iterm [$net getITerms] { master_of $iterm }]
    if {![llength $masters]} continue
    if {[llength $masters] == 1 && [regexp {^(BUF|INV|HB|TIE)} [lindex $masters 0]]} continue
    if {![llength [lsearch -all -inline -not -regexp $masters {^(SDF|DFF|DHL|DLL)}]]} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    lappend buffered [$term getName]
}
puts "port buffers: [llength $buffered] added ([join $buffered {, }])"
keep_port_buffers
estimate_parasitics -placement

# trees of clk and pclk from their west pins
# The SRAM clock pins stay on the net: the tree builder takes them as leaves of the register tree, and
# check_clock.tcl holds them to the registers' window.
build_clock_trees $tree_buffers $tree_root_buffer $tree_max_skew

# port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
dict for {mode sdc} [mode_constraints] {
    read_constraints $sdc $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# limits, the test controls included, then setup and hold in both modes
repair_all_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
check_flow

# scan_en must reach every scan flop through buffers and inverter pairs alone
proc buffer_tree {port} {
    set level [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
    set depth 0
    set repeaters 0
    set sinks 0
    set inverted 0
    set widest 0
    while {[llength $level]} {
        set next {}
        foreach item $level {
            lassign $item net parity
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
                    incr repeaters
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [list [$out getNet] [expr {$kind eq "INV" ? !$parity : $parity}]]
                        }
                    }
                } else {
                    incr sinks
                    if {$parity} { incr inverted }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        if {[llength $next]} { incr depth }
        set level $next
    }
    list $sinks $inverted $repeaters $depth $widest
}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_swap]} { incr scan_flops }
}
lassign [buffer_tree scan_en] sinks inverted repeaters depth widest
puts "scan_en: $sinks pins behind $repeaters repeaters, $depth levels, at most $widest loads a net"
if {$sinks < $scan_flops || $inverted || !$repeaters} {
    error "scan_en reaches $sinks pins ($inverted inverted) for $scan_flops scan flops"
}

set reports $::env(BUILD)/reports
file mkdir $reports
report_clock_skew -scenes func_SS > $reports/cts.skew
report_placement_summary $reports/cts $timing_scenes
write_stage cts
