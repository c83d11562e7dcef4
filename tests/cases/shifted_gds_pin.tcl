# tclsh tests/cases/shifted_gds_pin.tcl IN.gds IN.lef OUT.gds: a copy of the block's layout whose M5 at
# bus_out_data[5] stands one track (48 nm) east, which check-abutment must refuse. The top cell's boundaries,
# paths and boxes on layer 50 that overlap the pin are moved, record by record.
set port {bus_out_data[5]}
set step 0.048
set top ddnp
set m5 50

lassign $argv source lef target

set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "  PIN $port\n" $text]
set end [string first "  END $port\n" $text $start]
if {$start < 0 || $end < 0} { error "no pin $port in $lef" }
if {![regexp {LAYER M5 ;\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} [string range $text $start $end] -> x0 y0 x1 y1]} {
    error "$port has no M5 shape"
}

set channel [open $source rb]
set data [read $channel]
close $channel

# an eight-byte GDS real: sign, exponent of 16 biased by 64, and a 56-bit fraction
proc gds_real {bytes} {
    binary scan $bytes Wu word
    set sign [expr {$word >> 63 ? -1 : 1}]
    set exponent [expr {(($word >> 56) & 0x7f) - 64}]
    set fraction [expr {($word & 0xffffffffffffff) / double(1 << 56)}]
    expr {$sign * $fraction * 16.0 ** $exponent}
}

set structure ""
set shape 0
set layer -1
set edits {}
set position 0
set size [string length $data]
while {$position < $size} {
    binary scan $data @${position}Sucu length type
    if {$length < 4} { error "bad record at byte $position" }
    switch -- $type {
        3 {
            set metres [gds_real [string range $data [expr {$position + 12}] [expr {$position + 19}]]]
            set units [expr {1e-6 / $metres}]
            set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
            set shift [expr {round($step * $units)}]
        }
        6 { set structure [string trimright [string range $data [expr {$position + 4}] [expr {$position + $length - 1}]] "\0"] }
        8 - 9 - 45 { set shape 1; set layer -1 }
        10 - 11 - 12 { set shape 0 }
        13 { binary scan $data @[expr {$position + 4}]S layer }
        16 {
            if {$shape && $layer == $m5 && $structure eq $top} {
                set count [expr {($length - 4) / 4}]
                binary scan $data @[expr {$position + 4}]I$count coordinates
                set xs [lmap {x y} $coordinates { set x }]
                set ys [lmap {x y} $coordinates { set y }]
                lassign $box bx0 by0 bx1 by1
                if {[tcl::mathfunc::min {*}$xs] < $bx1 && $bx0 < [tcl::mathfunc::max {*}$xs]
                    && [tcl::mathfunc::min {*}$ys] < $by1 && $by0 < [tcl::mathfunc::max {*}$ys]} {
                    set moved [lmap {x y} $coordinates { list [expr {$x + $shift}] $y }]
                    lappend edits [expr {$position + 4}] [binary format I* [concat {*}$moved]]
                }
            }
        }
        17 { set shape 0 }
    }
    incr position $length
}
if {![llength $edits]} { error "no M5 at $port in $source" }

foreach {offset bytes} $edits {
    set data [string replace $data $offset [expr {$offset + [string length $bytes] - 1}] $bytes]
}
set channel [open $target wb]
puts -nonewline $channel $data
close $channel
puts "$port: [expr {[llength $edits] / 2}] M5 shapes moved [format %.0f [expr {$step * 1000}]] nm east"
