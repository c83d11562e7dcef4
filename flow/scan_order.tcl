source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_stage_scenes cts

set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_flop {inst} {
    expr {[[$inst getMaster] getName] in [dict values $::scan_swap]}
}

# The leaves of a clock tree in depth-first order, so that neighbouring leaves share the longest common path.
# Children are visited from west to east, then south to north.
proc tree_leaves {net} {
    set children {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_flop $inst]} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
            lappend children [list [output_net $inst] {*}[location $inst]]
        }
    }
    set leaves {}
    if {[llength $flops]} { lappend leaves [list $net $flops] }
    foreach child [lsort -integer -index 1 [lsort -integer -index 2 $children]] {
        lappend leaves {*}[tree_leaves [lindex $child 0]]
    }
    return $leaves
}

# within a leaf, each flop is followed by the nearest one not yet taken, from the end of the last leaf
proc order_leaf {flops from} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [location [lindex $flops $i]] x y
            set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set from [location $flop]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

proc domain_order {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set order {}
    set from {0 0}
    foreach leaf [tree_leaves $net] {
        set flops [order_leaf [lindex $leaf 1] $from]
        lappend order {*}$flops
        set from [location [lindex $flops end]]
    }
    return $order
}

# chains of clk flops cut from one order into equal parts, and the chain of pclk flops
set clk_order [domain_order clk]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil([llength $clk_order] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [lrange $clk_order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
dict set chains $scan_chain_pclk [domain_order pclk]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} { incr scan_flops }
}
set ordered [llength [concat {*}[dict values $chains]]]
if {$ordered != $scan_flops} { error "the clock trees reach $ordered of $scan_flops scan flops" }

# Each chain keeps its ports and the buffers that serve them alone: its head is the net that the scan_in
# port's lone repeaters lead to, and its tail the input nearest the flops of the lone repeaters before scan_out.
# A repeater whose net has other loads belongs to the logic and is not followed.
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc chain_head {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {[sinks $net] == 1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} { set next [output_net [$iterm getInst]] }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    return $net
}

proc chain_tail {port} {
    set tail [[ord::get_db_block] findBTerm $port]
    set net [$tail getNet]
    while {$net ne "NULL" && [sinks $net] == 1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![repeater $driver]} break
        set tail [$driver findITerm A]
        set net [$tail getNet]
    }
    return $tail
}

set heads {}
set tails {}
dict for {chain flops} $chains {
    dict set heads $chain [chain_head "scan_in\[$chain\]"]
    dict set tails $chain [chain_tail "scan_out\[$chain\]"]
}

# the old chains come apart
proc remove_dead {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![repeater $driver]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::removed
    if {$input ne "NULL"} { remove_dead [$input getName] }
}

# every other input keeps its net, which is checked once the chains stand again
proc pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set chain_pins {}
dict for {chain tail} $tails {
    if {![string match *dbITerm* $tail]} continue
    dict set chain_pins [pin_key $tail] 1
    set net [output_net [$tail getInst]]
    while {![llength [$net getBTerms]]} {
        if {[sinks $net] != 1} { error "the repeaters before scan_out\[$chain\] drive other logic" }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set net [output_net [$iterm getInst]] }
        }
    }
    if {[sinks $net] != 1} { error "the net of scan_out\[$chain\] drives other logic" }
}
set kept_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} continue
        if {[dict exists $chain_pins [pin_key $iterm]]} continue
        dict set kept_nets [pin_key $iterm] [[$iterm getNet] getName]
    }
}

set old_nets {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { lappend old_nets [[$si getNet] getName] }
    $si disconnect
}
dict for {chain tail} $tails {
    if {[$tail getNet] ne "NULL"} { lappend old_nets [[$tail getNet] getName] }
    $tail disconnect
}

# stitch: the head net, then QN of each flop into SI of the next, then the tail
proc qn_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $qn connect $net
    }
    return $net
}

dict for {chain flops} $chains {
    set net [dict get $heads $chain]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [qn_net $flop]
    }
    [dict get $tails $chain] connect $net
    puts "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# the repeaters that only the old chains used
set removed 0
foreach name [lsort -unique $old_nets] {
    remove_dead $name
}
puts "old chains: $removed repeaters removed"

set moved 0
dict for {key name} $kept_nets {
    set slash [string last / $key]
    set inst [$block findInst [string range $key 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $key [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
        incr moved
        puts "moved: $key from $name"
    }
}
if {$moved} { error "$moved pins outside the chains changed their nets" }

# A hop between two leaves whose skew would need hold buffers gets a lock-up latch instead. The latch sits on
# the launching flop's leaf and opens while its clock is low, so the next flop sees the new bit half a shift
# cycle after its edge.
estimate_parasitics -placement
proc hold_slack {pin} {
    set slack inf
    foreach scene {shift_SS shift_FF} {
        set_scene $scene
        set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
    return $slack
}

set latches 0
set leaf_hops 0
dict for {chain flops} $chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set launch [lindex $flops [expr {$i - 1}]]
        set capture [lindex $flops $i]
        set leaf [[$launch findITerm CLK] getNet]
        if {$leaf eq [[$capture findITerm CLK] getNet]} continue
        incr leaf_hops
        if {[hold_slack [get_pins [$capture getName]/SI]] >= $hold_margin} continue
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] \
            "lockup_${chain}_$latches"]
        if {$latch eq "NULL"} { error "no $lockup_latch" }
        set si [$capture findITerm SI]
        set net [$si getNet]
        $si disconnect
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $leaf
        set out [odb::dbNet_create $block "lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $out
        $si connect $out
        $latch setLocation {*}[location $launch]
        $latch setPlacementStatus PLACED
        incr latches
    }
}
puts "lock-up latches: $latches on $leaf_hops hops between leaves"
global_connect

estimate_parasitics -placement
write_stage scan_order
