# openroad -exit scripts/hold_buffers.tcl, with DEF naming a routed design and OUT the report
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]

proc repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc lockup_latch {inst} {
    expr {[string match lockup_* [$inst getName]] && [string match DLLx* [[$inst getMaster] getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# the pins that a repeater's chain ends on, as master/pin names, and port names
proc chain_sinks {inst} {
    set sinks {}
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
            lappend sinks "port:[$term getName]"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[repeater $load]} {
                lappend nets [output_net $load]
            } elseif {[lockup_latch $load]} {
                lappend sinks "lockup/[[$iterm getMTerm] getName]"
            } else {
                lappend sinks "[[$load getMaster] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# the driver at the head of a repeater's chain
proc chain_driver {inst} {
    set seen 0
    while {[repeater $inst] && $seen < 10000} {
        incr seen
        set net [input_net $inst]
        if {$net eq "NULL"} { return "none" }
        foreach term [$net getBTerms] {
            return "port:[$term getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "none" }
        set inst [$driver getInst]
    }
    return "[[$inst getMaster] getName]/[[$driver getMTerm] getName]"
}

set counts [dict create port 0 scan_shift 0 functional 0 mixed 0]
set port_names {}
set buffers 0
set lockups 0
foreach inst [$block getInsts] {
    if {[lockup_latch $inst]} { incr lockups }
    if {![string match hold* [$inst getName]] || ![repeater $inst]} continue
    incr buffers
    set sinks [chain_sinks $inst]
    set driver [chain_driver $inst]
    set ports [lsearch -all -inline $sinks port:*]
    if {[string match port:* $driver]} { lappend ports $driver }
    if {[llength $ports]} {
        dict incr counts port
        foreach port $ports { dict incr port_names [string range $port 5 end] }
        continue
    }
    set shift [llength [lsearch -all -inline -regexp $sinks {^(SDF.*/SI|lockup/D)$}]]
    if {$shift == [llength $sinks] && $shift} {
        dict incr counts scan_shift
    } elseif {$shift} {
        dict incr counts mixed
    } else {
        dict incr counts functional
    }
}
if {!$buffers} { error "no hold buffer found in $env(DEF)" }

set report [open $env(OUT) w]
puts $report "hold_buffers $buffers"
dict for {kind count} $counts {
    puts $report "$kind $count"
}
puts $report "lockup_latches $lockups"
dict for {port count} $port_names {
    puts $report "port $port $count"
}
close $report
puts [exec cat $env(OUT)]
