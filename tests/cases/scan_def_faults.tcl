# openroad -exit tests/cases/scan_def_faults.tcl, with FAULT, DEF and OUT: a stitched design with one scan fault,
# which scan_description.tcl must refuse
#   cut     the SI of the last flop of chain 1 left open
#   gate    an AND gate ahead of the SI of the last flop of chain 4
#   joined  the last flop of chain 3 fed from the last flop of chain 2
#   orphan  a scan flop in no chain
#   lockup_clock  a lock-up latch ahead of the last flop of chain 5, clocked from that flop's clock net and not
#                 from the net of the flop before it
#   lockup_high   a latch transparent high (DHLx1) ahead of the last flop of chain 6
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_swap]

# back from a net through its repeaters to the flop that drives it
proc flop_behind {net} {
    for {set step 0} {$step < 256} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "nothing drives [$net getName]" }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::scan_masters} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    error "no scan flop drives [$net getName]"
}

proc last_flop {chain} {
    flop_behind [[$::block findBTerm "scan_out\[$chain\]"] getNet]
}

proc clock_net {inst} {
    [$inst findITerm CLK] getNet
}

# a latch ahead of the SI of a flop, at the place of the flop before it
proc lockup {flop master clock} {
    set scan_input [[$flop findITerm SI] getNet]
    set launch [flop_behind $scan_input]
    set latch [odb::dbInst_create $::block [$::db findMaster $master] lockup_scan_fault]
    set latched [odb::dbNet_create $::block lockup_scan_fault_q]
    [$latch findITerm D] connect $scan_input
    [$latch findITerm Q] connect $latched
    [$latch findITerm CLK] connect $clock
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $latched
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
}

switch $env(FAULT) {
    cut {
        [[last_flop 1] findITerm SI] disconnect
    }
    gate {
        set flop [last_flop 4]
        set scan_input [[$flop findITerm SI] getNet]
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_fault_gate]
        set gated [odb::dbNet_create $block scan_fault_gated]
        [$gate findITerm A] connect $scan_input
        [$gate findITerm B] connect $scan_input
        [$gate findITerm Y] connect $gated
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $gated
    }
    joined {
        set flop [last_flop 3]
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect [[[last_flop 2] findITerm QN] getNet]
    }
    orphan {
        set twin [last_flop 7]
        set flop [odb::dbInst_create $block [$twin getMaster] scan_fault_orphan]
        foreach pin {CLK SE} {
            [$flop findITerm $pin] connect [[$twin findITerm $pin] getNet]
        }
    }
    lockup_clock {
        set flop [last_flop 5]
        set launch [clock_net [flop_behind [[$flop findITerm SI] getNet]]]
        set wrong ""
        foreach chain {0 1 2 3 4 6 7} {
            set other [clock_net [last_flop $chain]]
            if {$other ne $launch} {
                set wrong $other
                break
            }
        }
        if {$wrong eq ""} { error "every chain ends on the clock net of chain 5's last hop" }
        lockup $flop DLLx1_ASAP7_75t_L $wrong
    }
    lockup_high {
        set flop [last_flop 6]
        lockup $flop DHLx1_ASAP7_75t_L [clock_net [flop_behind [[$flop findITerm SI] getNet]]]
    }
    default {
        error "unknown fault $env(FAULT)"
    }
}
write_def $env(OUT)
