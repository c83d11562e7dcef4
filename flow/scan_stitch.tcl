source flow/settings.tcl
source flow/common.tcl
read_stage global_place

set block [ord::get_db_block]

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_swap]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} { error "[$inst getName] is clocked from '$root'" }
    dict lappend domains $root [list $inst {*}[centre $inst]]
}

# each chain runs east along the lower half of its band and back west along the upper half
proc order_band {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    concat [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
           [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
}

set core_chains [expr {$scan_chains - 1}]
set flops [lsort -integer -index 2 [dict get $domains clk]]
set per_chain [expr {int(ceil([llength $flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [order_band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
dict set chains $scan_chain_pclk [order_band [dict get $domains pclk]]

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

set tied_nets {}

# stitch: scan_in, then QN of each flop into SI of the next, then scan_out
dict for {chain flops} $chains {
    if {![llength $flops]} { error "chain $chain is empty" }
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL"} { lappend tied_nets $tied }
    $out connect $net
    puts "chain $chain: [llength $flops] flops, [[lindex $flops 0 0] getName] to [[lindex $flops end 0] getName]"
}

# the tie cells and buffers that held the scan outputs low now drive nothing
proc remove_dead {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        puts "removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead $input }
}
foreach net $tied_nets {
    remove_dead $net
}

source $platform/setRC.tcl
estimate_parasitics -placement
check_flow 0

write_stage scan_stitch
write_verilog $::env(BUILD)/scan_stitch.v
