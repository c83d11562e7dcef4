# openroad -exit tests/cases/scan_def_faults.tcl, with FAULT, DEF and OUT: a stitched design with one scan fault,
# which scan_description.tcl must refuse
#   cut     the SI of the last flop of chain 1 left open
#   gate    an AND gate ahead of the SI of the last flop of chain 4
#   joined  the last flop of chain 3 fed from the last flop of chain 2
#   orphan  a scan flop in no chain
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_swap]

# back from a scan output through its repeaters to the flop that drives it
proc last_flop {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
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
    error "no scan flop drives scan_out\[$chain\]"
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
    default {
        error "unknown fault $env(FAULT)"
    }
}
write_def $env(OUT)
