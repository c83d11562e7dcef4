# A copy of a stitched netlist with one scan fault, for make scan-sim-fault:
# tclsh scan_chain_faults.tcl swap|short|cut|orphan NETLIST > COPY

lassign $argv fault path
set channel [open $path]
set statements [split [read $channel] ";"]
close $channel

set pin_net {(\\\S+|[^()\s]+)}

# the statement that drives each net
set drivers {}
set index 0
foreach statement $statements {
    foreach {- net} [regexp -all -inline "\\.(?:QN|Y|Q)\\(\\s*$pin_net\\s*\\)" $statement] {
        dict set drivers $net $index
    }
    incr index
}

proc output_assign {port} {
    set index [lsearch -regexp $::statements [format {^\s*assign scan_out\[%d\] = \S+\s*$} $port]]
    if {$index < 0} { error "no assign drives scan_out\[$port\]" }
    return $index
}

# back from a scan output through the buffers and inverters that repair put ahead of it, and a lock-up latch
proc last_flop {port} {
    regexp {=\s*(\S+)} [lindex $::statements [output_assign $port]] -> net
    for {set step 0} {$step < 16} {incr step} {
        if {![dict exists $::drivers $net]} { error "nothing drives $net" }
        set index [dict get $::drivers $net]
        set statement [lindex $::statements $index]
        regexp {^\s*(\S+)} $statement -> cell
        if {[string match SDFH* $cell]} { return $index }
        if {![regexp {^(BUF|INV|DLLx)} $cell]} { error "scan_out\[$port\] is driven through $cell" }
        regexp "\\.(?:A|D)\\(\\s*$::pin_net\\s*\\)" $statement -> net
    }
    error "no scan flop drives scan_out\[$port\]"
}

switch $fault {
    swap {
        # scan_out[2] and scan_out[5] exchanged
        set two [output_assign 2]
        set five [output_assign 5]
        set old_two [lindex $statements $two]
        lset statements $two [string map {scan_out[5] scan_out[2]} [lindex $statements $five]]
        lset statements $five [string map {scan_out[2] scan_out[5]} $old_two]
    }
    short {
        # chain 3 ends at the SI of its last flop
        regexp "\\.SI\\(\\s*$pin_net\\s*\\)" [lindex $statements [last_flop 3]] -> scan_input
        lset statements [output_assign 3] "\n assign scan_out\[3\] = $scan_input"
    }
    cut {
        # the SI of the last flop of chain 1 tied low
        set index [last_flop 1]
        lset statements $index [regsub {\.SI\([^()]*\)} [lindex $statements $index] {.SI(1'b0)}]
    }
    orphan {
        # a copy of the last flop of chain 7, in no chain
        set flop [lindex $statements [last_flop 7]]
        regsub {^(\s*\S+\s+)(\\\S+|\S+)} $flop {\1orphan_scan_flop} flop
        regsub "\\.QN\\(\\s*$pin_net\\s*\\)" $flop {.QN(orphan_scan_flop_qn)} flop
        regsub {\.SI\([^()]*\)} $flop {.SI(1'b0)} flop
        set statements [linsert $statements end-1 $flop]
    }
    default {
        error "unknown fault $fault"
    }
}

puts -nonewline [join $statements ";"]
