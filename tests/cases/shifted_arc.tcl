# tclsh tests/cases/shifted_arc.tcl IN.lib OUT.lib [PORT]: a copy of a Liberty model whose late clock-to-output
# arc of PORT (bus_out_data[5] unless named) is 20 ps slower, which check-views must refuse
set shift 20.0

proc closing_brace {text start} {
    set depth 0
    set length [string length $text]
    for {set index $start} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "unbalanced braces"
}

lassign $argv source target port
if {$port eq ""} { set port {bus_out_data[5]} }
set channel [open $source]
set text [read $channel]
close $channel
if {[string first {time_unit : "1ps"} $text] < 0} { error "$source is not in ps" }

set pin [string first "pin(\"$port\")" $text]
if {$pin < 0} { error "no pin $port" }
set pin_end [closing_brace $text [string first "\{" $text $pin]]

# the late arc is the rising_edge group without an sdf_cond
set arcs {}
set at $pin
while {[set at [string first "timing()" $text $at]] >= 0 && $at < $pin_end} {
    set end [closing_brace $text [string first "\{" $text $at]]
    set group [string range $text $at $end]
    if {[string match {*related_pin : "clk"*} $group] && [string match {*timing_type : rising_edge;*} $group]
        && ![string match *sdf_cond* $group]} {
        lappend arcs [list $at $end]
    }
    set at $end
}
if {[llength $arcs] != 1} { error "[llength $arcs] late clock arcs on $port, not one" }

lassign [lindex $arcs 0] start end
set group [string range $text $start $end]
foreach table {cell_rise cell_fall} {
    set table_start [string first $table $group]
    if {$table_start < 0} { error "no $table on $port" }
    set table_end [closing_brace $group [string first "\{" $group $table_start]]
    set body [string range $group $table_start $table_end]
    set shifted ""
    set last 0
    foreach {row values} [regexp -all -inline -indices {"([-0-9.e,]+)"} $body] {
        lassign $values first final
        set numbers [lmap value [split [string range $body $first $final] ,] { format %.2f [expr {$value + $shift}] }]
        append shifted [string range $body $last [expr {$first - 1}]] [join $numbers ,]
        set last [expr {$final + 1}]
    }
    append shifted [string range $body $last end]
    set group [string replace $group $table_start $table_end $shifted]
}

set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $group]
close $channel
puts "$port: late clock-to-output arc +[format %.0f $shift] ps"
