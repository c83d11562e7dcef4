# tclsh tests/cases/shifted_lef_pin.tcl IN.lef OUT.lef: a copy of the block's abstract whose bus_out_data[5]
# stands one M5 track (48 nm) east of its north twin, which check-abutment must refuse
set port {bus_out_data[5]}
set step 0.048

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set start [string first "  PIN $port\n" $text]
set end [string first "  END $port\n" $text $start]
if {$start < 0 || $end < 0} { error "no pin $port" }
set pin [string range $text $start $end]
set rects [regexp -all -inline {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $pin]
if {[llength $rects] != 1 || [string first "LAYER M5 ;" $pin] < 0} {
    error "$port has [llength $rects] shapes, not one on M5"
}

regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} [lindex $rects 0] -> x0 y0 x1 y1
set moved [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1]
set pin [string map [list [lindex $rects 0] $moved] $pin]

set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $pin]
close $channel
puts "$port: moved [format %.0f [expr {$step * 1000}]] nm east"
