source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports
file mkdir $reports

# registers whose next state the patch changes: the cancel feeds the queued flag and the pending count.
# Registers that only the patched netlist has are found below. The equivalence proofs of the final netlist
# show that the list is complete.
set changed_registers {u_refresh.queued u_refresh.post_pending[0] u_refresh.post_pending[1]}

# new cells, nets and names
set prefix eco1_
set sequential_masters {DFF* SDF* ICG* DHL* DLL* fakeram*}
set output_pins {Y QN Q CON SN H L}

proc sequential {master} {
    foreach pattern $::sequential_masters {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# a register's name without the suffix that synthesis gives its flip-flop type
proc register_base {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
    return $base
}

# resynthesized netlist: instance -> master and pins, net -> driving instance
set handle [open $::env(NETLIST)]
set text [read $handle]
close $handle
set body [string range $text [string first ");" $text] end]
set cells {}
set drivers {}
foreach {all master name pins} [regexp -all -inline {\n\s+(\w+)\s+\\?(\S+)\s+\(([^;]*)\);} $body] {
    if {$master in {input output wire module}} continue
    set connections {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        set net [string trim $net]
        if {$net eq ""} continue
        dict set connections $pin $net
        if {$pin in $output_pins || [string match {rd_out*} $pin]} {
            dict set drivers $net [list $name $pin]
        }
    }
    dict set cells $name [list $master $connections]
}
puts "eco1: [dict size $cells] cells in the resynthesized netlist"

# registers, clock gates and macros of the database by name, registers by base name too
set held_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[sequential $master] || [[$inst getMaster] isBlock]} {
        dict set held_cells [register_base [$inst getName]] $inst
        dict set held_cells [$inst getName] $inst
    }
}
set new_registers {}
dict for {name cell} $cells {
    lassign $cell master connections
    if {![string match DFF* $master]} continue
    if {![dict exists $held_cells [register_base $name]]} { lappend new_registers $name }
}
puts "eco1: new registers: $new_registers"

proc netlist_register {base} {
    dict for {name cell} $::cells {
        if {[register_base $name] eq $base && [sequential [lindex $cell 0]]} { return $name }
    }
    error "no register $base in the resynthesized netlist"
}

# fan-in cones of the changed and new registers, back to registers, macros and ports
set targets {}
foreach base $changed_registers {
    lappend targets [netlist_register $base]
}
lappend targets {*}$new_registers
set copied {}
set leaves {}
set pending {}
foreach name $targets {
    lappend pending [dict get [lindex [dict get $cells $name] 1] D]
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {![dict exists $drivers $net]} {
        dict set leaves $net [list port $net]
        continue
    }
    lassign [dict get $drivers $net] driver pin
    set master [lindex [dict get $cells $driver] 0]
    if {[sequential $master]} {
        dict set leaves $net [list register $driver $pin]
        continue
    }
    if {[dict exists $copied $driver]} continue
    dict set copied $driver 1
    dict for {input input_net} [lindex [dict get $cells $driver] 1] {
        if {$input ni $output_pins} { lappend pending $input_net }
    }
}
puts "eco1: [dict size $copied] cells in the cones of [llength $targets] registers, [dict size $leaves] leaf nets"

# the database net that carries a leaf: a register's output, or a port after its input buffer
proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

remove_fillers
global_route -start_incremental

set touched {}
set added {}
set new_nets {}
proc new_net {name} {
    if {[dict exists $::new_nets $name]} { return [dict get $::new_nets $name] }
    set net [odb::dbNet_create $::block $::prefix[string trim $name _]]
    dict set ::new_nets $name $net
    dict set ::touched [$net getName] 1
    return $net
}

# new registers: the scan twin of the resynthesized flip-flop, clocked and enabled like the first changed
# register of the same clock, and put in its scan chain right after it
set sibling [dict get $held_cells [lindex $changed_registers 0]]
foreach name $new_registers {
    lassign [dict get $cells $name] master connections
    if {![dict exists $scan_swap $master]} { error "no scan twin of $master" }
    set sibling_clock [dict get [lindex [dict get $cells [netlist_register [lindex $changed_registers 0]]] 1] CLK]
    if {[dict get $connections CLK] ne $sibling_clock} { error "$name is not clocked like [$sibling getName]" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] [string map {[ \\[ ] \\]} $name]]
    lappend added $inst
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
    }
    set output [new_net [dict get $connections QN]]
    [$inst findITerm QN] connect $output
    dict set held_cells [register_base $name] $inst

    # the sink of the sibling's output that leads on along the chain moves to the new flop's output
    set chain_net [[$sibling findITerm QN] getNet]
    set next ""
    foreach iterm [$chain_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $sibling || ![$iterm isInputSignal]} continue
        set reach $iterm
        while {1} {
            if {[[$reach getMTerm] getName] eq "SI"} { set next $iterm ; break }
            set cell [$reach getInst]
            if {![string match BUF* [[$cell getMaster] getName]] && ![string match HB* [[$cell getMaster] getName]]} break
            set fanout [[$cell findITerm Y] getNet]
            if {[llength [$fanout getITerms]] != 2} break
            foreach candidate [$fanout getITerms] {
                if {[$candidate isInputSignal]} { set reach $candidate }
            }
        }
        if {$next ne ""} break
    }
    if {$next eq ""} { error "the scan chain after [$sibling getName] was not found" }
    $next disconnect
    $next connect $output
    [$inst findITerm SI] connect $chain_net
    dict set touched [$chain_net getName] 1
    puts "eco1: $name added after [$sibling getName] in its scan chain, before [[$next getInst] getName]"
}

# the cones' cells, each a copy of the resynthesized cell
proc leaf_net {net} {
    lassign [dict get $::leaves $net] kind name pin
    if {$kind eq "port"} { return [port_net $name] }
    if {![dict exists $::held_cells [register_base $name]]} { error "$name is not in the database" }
    set inst [dict get $::held_cells [register_base $name]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm [expr {$pin eq "QN" ? "Q" : "QN"}]] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name has no output net $pin" }
    if {[[$iterm getMTerm] getName] ne $pin} { error "$name drives $pin in the netlist but not in the database" }
    return [$iterm getNet]
}
proc cone_net {net} {
    if {[dict exists $::leaves $net]} {
        lassign [dict get $::leaves $net] kind name
        if {$kind eq "register" && [lsearch -exact $::new_registers $name] >= 0} { return [new_net $net] }
        return [leaf_net $net]
    }
    return [new_net $net]
}
foreach name [lsort [dict keys $copied]] {
    lassign [dict get $cells $name] master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix[string trim $name _]]
    if {$inst eq "NULL"} { error "no master $master" }
    lappend added $inst
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect [cone_net $net]
    }
}

# the changed and new registers take their next state from the copied cones
set old_inputs {}
foreach name $targets {
    set inst [dict get $held_cells [register_base $name]]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_inputs $old
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [cone_net [dict get [lindex [dict get $cells $name] 1] D]]
}

# gates that now drive nothing, back to the registers
set removed {}
proc remove_dead {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
    }
    if {[llength [$net getBTerms]]} { return }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[sequential [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} { return }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            set input [$pin getNet]
            if {[$pin isInputSignal] && $input ne "NULL"} {
                lappend inputs $input
                dict set ::touched [$input getName] 1
            }
        }
        lappend ::removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        odb::dbInst_destroy $inst
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead $input }
}
foreach net $old_inputs {
    remove_dead $net
}
puts "eco1: [llength $added] cells added, [llength $removed] removed"

# new cells start at the mean of the cells they connect to, then only they are legalized
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [$inst getPlacementStatus]
}
set new_names {}
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $new_names [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $added]} { error "[expr {[llength $added] - [dict size $placed]}] new cells found no place" }
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# wires of every net that the patch touched, routed again
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco1_patch.congestion
detailed_route -output_drc $reports/eco1_patch.drc -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [router_violations]
if {$violations} { error "$violations violations left after routing the patch" }

write_stage eco1_patch

# what the patch changed, and where
set micron [expr {double([$block getDbUnitsPerMicron])}]
set list [open $reports/eco1_patch.cells w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $list [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $micron}] [expr {$y / $micron}]]
}
foreach entry $removed {
    lassign $entry name master x y
    puts $list [format "removed %s %s %.3f %.3f" $name $master [expr {$x / $micron}] [expr {$y / $micron}]]
}
close $list
set summary [open $reports/eco1_patch.summary w]
puts $summary "registers_rewired [llength $targets]"
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_rerouted $rerouted"
puts $summary "router_violations $violations"
close $summary
puts [exec cat $reports/eco1_patch.summary]
