# tclsh tests/cases/swapped_gate.tcl NETLIST: the netlist, rewritten in place with the gate behind apb_pready
# swapped for its twin of the other function (AND and OR, NAND and NOR, XOR and XNOR), which the equivalence
# proof must find
# apb_pready is pready_q && !apb_rst in the RTL, so every netlist has a gate there, and the swap shows at the
# pin in the cycle.
set port apb_pready

lassign $argv path
set channel [open $path]
set statements [split [read $channel] ";"]
close $channel

set pin_net {(\\\S+|[^()\s]+)}

# the statement that drives each net
set drivers {}
set index 0
foreach statement $statements {
    foreach {- net} [regexp -all -inline "\\.(?:QN|Y)\\(\\s*$pin_net\\s*\\)" $statement] {
        dict set drivers $net $index
    }
    if {[regexp "^\\s*assign\\s+$pin_net\\s*=\\s*$pin_net\\s*$" $statement -> net]} {
        dict set drivers $net $index
    }
    incr index
}

# back from the port through the buffers and inverters that repair put ahead of it
set net $port
for {set step 0} {$step < 16} {incr step} {
    if {![dict exists $drivers $net]} { error "nothing drives $net" }
    set index [dict get $drivers $net]
    set statement [lindex $statements $index]
    if {[regexp "^\\s*assign\\s+$pin_net\\s*=\\s*$pin_net\\s*$" $statement -> - net]} continue
    regexp {^\s*(\S+)\s+(\\\S+|\S+)} $statement -> cell instance
    if {![string match BUF* $cell] && ![string match INV* $cell]} break
    regexp "\\.A\\(\\s*$pin_net\\s*\\)" $statement -> net
}

# NAND2xp5 has no NOR twin in the kit
if {![regexp {^(N?AND|N?OR|XN?OR)([2-5]x\w+_ASAP7_75t_S?L)$} $cell -> function rest]
    || [string match NAND2xp5_* $cell]} {
    error "$port is driven through $instance ($cell), which has no twin"
}
set twin [string map {AND OR NAND NOR XOR XNOR OR AND NOR NAND XNOR XOR} $function]$rest
lset statements $index [regsub {^(\s*)\S+} $statement "\\1$twin"]

set channel [open $path w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "$port: $instance $cell -> $twin"
