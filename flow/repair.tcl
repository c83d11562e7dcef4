source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_stage_scenes scan_order

set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_route_layers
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
report_placement_summary $reports/repair $timing_scenes
write_stage repair
