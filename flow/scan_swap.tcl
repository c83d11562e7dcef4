source flow/settings.tcl
source flow/common.tcl
read_stage grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# Each plain flop becomes its scan twin. SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} continue
    set name [$inst getName]
    set first_stage 0
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $name]} { set first_stage 1 }
    }
    if {$first_stage} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain"
foreach name $kept { puts "  kept $name" }

global_connect
write_stage scan_swap
