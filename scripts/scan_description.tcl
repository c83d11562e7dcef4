# openroad -exit scripts/scan_description.tcl, with DEF naming a stitched design, SDC the shift constraints and
# OUT the description to write
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set scan_masters [dict values $scan_swap]

proc fail {message} {
    puts "FAIL scan description: $message"
    exit 1
}

# repeaters that may stand between two scan flops, and whether they invert
proc repeater_inversion {master} {
    if {[regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$} $master]} { return 0 }
    if {[regexp {^INVx(\d+|p\d+)_ASAP7_75t_(R|L|SL)$} $master]} { return 1 }
    return ""
}

# lock-up latches must be transparent low, because a latch open while its clock is high lets the hop race
proc latch_kind {master} {
    if {[regexp {^DLLx\d+_ASAP7_75t_(R|L|SL)$} $master]} { return lockup }
    if {[regexp {^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$} $master]} { return other }
    return ""
}

# the one pin or input port that drives a net, as {pin object} or {port object}, or nothing
proc driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers pin $iterm }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { lappend drivers port $term }
    }
    if {[llength $drivers] > 2} { fail "net [$net getName] has more than one driver" }
    return $drivers
}

proc describe {iterm} {
    set inst [$iterm getInst]
    return "[$inst getName] ([[$inst getMaster] getName])"
}

# the scan flop, latch or input port behind a net, through repeaters, as {kind object inversions}
proc trace_back {net} {
    set inversions 0
    for {set depth 0} {$depth < 256} {incr depth} {
        lassign [driver $net] kind source
        if {$kind eq ""} { return [list open $net $inversions] }
        if {$kind eq "port"} { return [list port [$source getName] $inversions] }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::scan_masters} {
            if {[[$source getMTerm] getName] ne "QN"} { fail "[describe $source] drives [$net getName] from its [[$source getMTerm] getName] pin" }
            return [list flop $inst [expr {$inversions + 1}]]
        }
        if {[latch_kind $master] ne ""} { return [list latch $inst $inversions] }
        set inverts [repeater_inversion $master]
        if {$inverts eq ""} { return [list unknown $source $inversions] }
        incr inversions $inverts
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list open $input $inversions] }
        set net [$input getNet]
    }
    fail "more than 256 repeaters in a row behind [$net getName]"
}

# clock port behind a clock pin, through the tree's buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [driver $net] kind source
        if {$kind eq ""} { return "" }
        if {$kind eq "port"} { return [$source getName] }
        set inst [$source getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# shift conditions from the shift constraints
set handle [open $env(SDC)]
set constraints [read $handle]
close $handle
set clocks {}
foreach {- name period ports} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $constraints] {
    foreach port $ports { dict set clocks $port [list $name $period] }
}
if {![dict size $clocks]} { fail "no create_clock on ports in $env(SDC)" }
if {![regexp -line {^set_case_analysis ([01]) \[get_ports test_mode\]} $constraints -> test_mode]} {
    fail "$env(SDC) does not set test_mode"
}

# each chain from its scan output back to its scan input
set chained {}
set shift_levels {}
set rows {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set term [$block findBTerm $scan_out]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "$scan_out is not connected" }
    set net [$term getNet]
    set length 0
    set lockups 0
    set latches {}
    set inversions 0
    set ports {}
    set after $scan_out
    while 1 {
        lassign [trace_back $net] kind found steps
        incr inversions $steps
        switch $kind {
            open { fail "chain $chain does not reach $scan_out: nothing drives the path ahead of $after" }
            unknown { fail "chain $chain passes through [describe $found], a cell that is neither a scan flop nor a buffer or inverter" }
            port {
                if {$found ne $scan_in} { fail "chain $chain does not reach $scan_out: the path from it leads back to $found" }
                if {[llength $latches]} { fail "chain $chain has the latch [lindex $latches 0] with no flop ahead of it" }
                break
            }
        }
        set name [$found getName]
        if {[dict exists $chained $name]} { fail "chain $chain meets $name, which chain [dict get $chained $name] holds" }
        dict set chained $name $chain

        # a latch waits for the flop that launches into it, whose clock net it must share
        if {$kind eq "latch"} {
            set master [[$found getMaster] getName]
            if {[latch_kind $master] ne "lockup"} { fail "chain $chain passes through the latch $name ($master), which is not transparent low" }
            set clock [[$found findITerm CLK] getNet]
            if {$clock eq "NULL"} { fail "the CLK pin of the latch $name in chain $chain is open" }
            lappend latches $name $clock
            incr lockups
            set net [[$found findITerm D] getNet]
            if {$net eq "NULL"} { fail "chain $chain does not reach $scan_out: the D pin of $name is open" }
            set after $name
            continue
        }
        incr length

        set port [clock_port [$found findITerm CLK]]
        if {$port eq ""} { fail "$name in chain $chain has no clock port" }
        dict set ports $port 1
        set clock [[$found findITerm CLK] getNet]
        foreach {latch latch_clock} $latches {
            if {$latch_clock ne $clock} {
                fail "the latch $latch in chain $chain is clocked from [$latch_clock getName], the flop $name ahead of it from [$clock getName]"
            }
        }
        set latches {}

        # scan_en must reach SE, and its value in shift follows from the inverters on the way
        lassign [trace_back [[$found findITerm SE] getNet]] kind source steps
        if {$kind ne "port" || $source ne "scan_en"} { fail "SE of $name in chain $chain is not driven from scan_en" }
        dict set shift_levels [expr {$steps % 2 ? 0 : 1}] $name

        set net [[$found findITerm SI] getNet]
        if {$net eq "NULL"} { fail "chain $chain does not reach $scan_out: the SI pin of $name is open" }
        set after $name
    }
    if {!$length} { fail "chain $chain holds no scan flop" }
    if {[dict size $ports] != 1} { fail "chain $chain is clocked from [join [dict keys $ports] { and }]" }
    set port [dict keys $ports]
    if {![dict exists $clocks $port]} { fail "no shift clock is defined on $port" }
    lappend rows [list $chain $scan_in $scan_out $length $port [lindex [dict get $clocks $port] 0] [expr {$inversions % 2}] $lockups]
}

# every scan flop in a chain
set orphans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $chained [$inst getName]]} { lappend orphans [$inst getName] }
}
if {[llength $orphans]} {
    set more [expr {[llength $orphans] > 5 ? " and [expr {[llength $orphans] - 5}] more" : ""}]
    fail "no chain holds [join [lrange $orphans 0 4] {, }]$more"
}

if {[dict size $shift_levels] != 1} { fail "scan_en reaches some SE pins inverted and others not" }
set scan_en_shift [dict keys $shift_levels]
set scan_en_capture [expr {1 - $scan_en_shift}]

set columns {chain scan_in scan_out length clock_port sdc_clock parity test_mode scan_en_shift scan_en_capture lockup_latches}
set widths {5 11 12 6 10 9 6 9 13 15 14}
proc row {values} {
    join [lmap value $values width $::widths { format %-*s $width $value }] "  "
}
set periods [lsort -unique [lmap {port clock} $clocks { lindex $clock 1 }]]
set text {}
lappend text "# scan chains of $design, generated by scripts/scan_description.tcl from [file tail $env(DEF)] and [file tail $env(SDC)]"
lappend text "# The shift clock period is [join $periods { and }] ps. At parity 1 scan_out shows the complement of the bit applied"
lappend text "# at scan_in length shift clocks earlier."
lappend text [string trimright [row $columns]]
foreach values $rows {
    lassign $values chain scan_in scan_out length port clock parity lockups
    set values [list $chain $scan_in $scan_out $length $port $clock $parity $test_mode $scan_en_shift $scan_en_capture $lockups]
    lappend text [string trimright [row $values]]
}
# spare flip-flops that a fix in metal has taken, with the chain that holds them
set taken {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[a-z]+\d+_flop_} $name]} continue
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [string match spare_*_low [$net getName]]} continue
    lappend taken "$name in chain [dict get $chained $name], D from [$net getName]"
}
if {[llength $taken]} {
    lappend text "# Spare flip-flops in use, each in the chain place and on the clock leaf that it had as a spare:"
    foreach line [lsort $taken] {
        lappend text "#   $line"
    }
}

set handle [open $env(OUT).new w]
puts $handle [join $text "\n"]
close $handle
file rename -force $env(OUT).new $env(OUT)

puts [join $text "\n"]
set flops [tcl::mathop::+ {*}[lmap values $rows { lindex $values 3 }]]
set lockups [tcl::mathop::+ {*}[lmap values $rows { lindex $values 7 }]]
puts "PASS scan description: $scan_chains chains, $flops scan flops, $lockups lock-up latches"
