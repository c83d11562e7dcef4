source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports
file mkdir $reports

# Registers and clock gates whose next state or enable the patch changes. The memory acknowledge answers only
# the request whose command the core took, both acknowledges stay up through a core reset, and the command and
# data gates of the APB side open on an APB reset only once the request has fallen. Registers that only the
# patched netlist has are found below. The equivalence proofs of the final netlist show that the list is
# complete.
set changed_registers {
    u_core_ctrl.u_mem_sink.acknowledge
    u_core_ctrl.u_cfg_sink.acknowledge
    u_apb_regs.u_cmd_gate.u_icg
    u_apb_regs.g_data[0].u_data_gate.u_icg
    u_apb_regs.g_data[1].u_data_gate.u_icg
    u_apb_regs.g_data[2].u_data_gate.u_icg
    u_apb_regs.g_data[3].u_data_gate.u_icg
}
# new flip-flops take the clock leaf, scan_en net and chain place of this register
set scan_sibling u_core_ctrl.u_mem_sink.acknowledge

# new cells, nets and names
set prefix eco31_
set sequential_masters {DFF* SDF* ICG* DHL* DLL* fakeram*}
set output_pins {Y QN Q CON SN H L GCLK}

proc sequential {master} {
    foreach pattern $::sequential_masters {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# the input that sets the next state: a clock gate's enable, a flip-flop's D
proc state_pin {master} {
    expr {[string match ICG* $master] ? "ENA" : "D"}
}

# a register's name without the escapes of the database and the suffix that synthesis gives its flip-flop type
proc register_base {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
    return $base
}

# resynthesized netlist: instance -> master and pins, net -> driving instance and pin. A bus written as a
# concatenation is taken bit by bit, its first net the highest bit.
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
        if {[regexp {^\{(.*)\}$} $net -> bits]} {
            set bits [lmap bit [split $bits ,] { string trim $bit }]
            set width [llength $bits]
            set bit_pins {}
            for {set i 0} {$i < $width} {incr i} {
                lappend bit_pins "$pin\[[expr {$width - 1 - $i}]\]" [lindex $bits $i]
            }
        } else {
            set bit_pins [list $pin $net]
        }
        foreach {bit_pin bit_net} $bit_pins {
            dict set connections $bit_pin $bit_net
            if {$pin in $::output_pins || [string match {rd_out*} $pin]} {
                dict set drivers $bit_net [list $name $bit_pin]
            }
        }
    }
    dict set cells $name [list $master $connections]
}
puts "eco31: [dict size $cells] cells in the resynthesized netlist"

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
puts "eco31: new registers: $new_registers"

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
    lassign [dict get $cells $name] master connections
    lappend pending [dict get $connections [state_pin $master]]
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
puts "eco31: [dict size $copied] cells in the cones of [llength $targets] registers, [dict size $leaves] leaf nets"

# the database net that carries a leaf: a register's output, or a port after its input buffer
proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return $net }
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
    return $net
}

# gates of the database's cones of the changed cells, the only ones that the patch can leave dead
set old_cone {}
set pending {}
foreach base $changed_registers {
    set inst [dict get $held_cells $base]
    lappend pending [[$inst findITerm [state_pin [[$inst getMaster] getName]]] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        if {[dict exists $old_cone [$inst getName]]} continue
        dict set old_cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend pending [$input getNet] }
        }
    }
}

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_route_layers
global_route -start_incremental

set touched {}
set added {}
set new_nets {}
proc new_net {name} {
    if {[dict exists $::new_nets $name]} { return [dict get $::new_nets $name] }
    set net [odb::dbNet_create $::block $::prefix[regsub -all {[^A-Za-z0-9]+} [string trim $name _] _]]
    if {$net eq "NULL"} { error "net $name could not be made" }
    dict set ::new_nets $name $net
    dict set ::touched [$net getName] 1
    return $net
}

# the pin that carries the chain on from a scan flop's output: the SI of the next flop, the D of a lock-up
# latch, or the scan_out port, reached through repeaters that serve the chain alone
proc chain_load {net} {
    foreach term [$net getBTerms] {
        if {[string match {scan_out*} [$term getName]]} { return $term }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($master in [dict values $::scan_swap] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            return $iterm
        }
        if {![regexp {^(BUF|HB|INV)} $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] != 2} continue
        if {[chain_load $output] ne ""} { return $iterm }
    }
    return ""
}

# new registers: the scan twin of the resynthesized flip-flop in the flavour of its sibling, on the sibling's
# clock leaf and scan_en net, and in its scan chain right after it
set sibling [dict get $held_cells $scan_sibling]
set sibling_master [[$sibling getMaster] getName]
set sibling_clock [dict get [lindex [dict get $cells [netlist_register $scan_sibling]] 1] CLK]
foreach name $new_registers {
    lassign [dict get $cells $name] master connections
    if {![dict exists $scan_swap $master]} { error "no scan twin of $master" }
    set scan_master [dict get $scan_swap $master]
    if {[regsub {^.*_ASAP7_75t_} $scan_master {}] ne [regsub {^.*_ASAP7_75t_} $sibling_master {}]} {
        error "$scan_master is not of the flavour of [$sibling getName] ($sibling_master)"
    }
    if {[dict get $connections CLK] ne $sibling_clock} { error "$name is not clocked like [$sibling getName]" }
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "$name could not be made" }
    lappend added $inst
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
    }
    set output [new_net [dict get $connections QN]]
    [$inst findITerm QN] connect $output
    dict set held_cells [register_base $name] $inst
    lassign [$sibling getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set chain_net [[$sibling findITerm QN] getNet]
    set next [chain_load $chain_net]
    if {$next eq ""} { error "the scan chain after [$sibling getName] was not found" }
    if {[string match *dbBTerm* $next]} {
        $next disconnect
        $next connect $output
        set after "[$next getName]"
    } else {
        $next disconnect
        $next connect $output
        set after "[[$next getInst] getName]/[[$next getMTerm] getName]"
    }
    [$inst findITerm SI] connect $chain_net
    dict set touched [$chain_net getName] 1
    puts "eco31: $name added after [$sibling getName] in its scan chain, before $after"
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
set renamed {}
foreach name $targets {
    lassign [dict get $cells $name] master connections
    set inst [dict get $held_cells [register_base $name]]
    set pin [state_pin [[$inst getMaster] getName]]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_inputs $old
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [cone_net [dict get $connections [state_pin $master]]]

    # The suffix of a register's name gives its kind (a reset, an enable), which the equivalence proof reads,
    # so a register whose kind the patch changes takes its new name.
    set new_name [string map {[ \\[ ] \\]} $name]
    if {[$inst getName] ne $new_name} {
        puts "eco31: [$inst getName] renamed $new_name"
        lappend renamed [list [$inst getName] $new_name]
        if {![$inst rename $new_name]} { error "[$inst getName] could not be renamed $new_name" }
    }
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
puts "eco31: [llength $added] cells added, [llength $removed] removed"

# New gates start at the mean of the cells they connect to, new flip-flops at their sibling, then only the
# new cells are legalized. Nets of more than 16 pins, such as scan_en's, would pull a gate away from its logic
# and are not counted.
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [$inst getPlacementStatus]
}
set new_names {}
set placed {}
foreach inst $added {
    dict set new_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed [$inst getName] 1 }
}
set anchored $placed
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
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
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/eco31_patch.congestion
detailed_route -output_drc $reports/eco31_patch.drc -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [router_violations]
if {$violations} { error "$violations violations left after routing the patch" }

write_stage eco31_patch

# The ECO's gate netlist stands for its synthesized netlist in sign-off. The patched RTL synthesized whole maps
# the filter multipliers otherwise than 3.0 did, and the proof of the routed cells against that netlist leaves
# their registers undecided.
write_verilog -remove_cells [concat $filler_cells $tap_master] $::env(BUILD)/eco31_patch.v

# what the patch changed, and where
set micron [expr {double([$block getDbUnitsPerMicron])}]
set list [open $reports/eco31_patch.cells w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $list [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $micron}] [expr {$y / $micron}]]
}
foreach entry $removed {
    lassign $entry name master x y
    puts $list [format "removed %s %s %.3f %.3f" $name $master [expr {$x / $micron}] [expr {$y / $micron}]]
}
foreach entry $renamed {
    puts $list "renamed [join $entry { }]"
}
close $list
set list [open $reports/eco31_patch.nets w]
foreach name $rerouted {
    puts $list $name
}
close $list
set summary [open $reports/eco31_patch.summary w]
puts $summary "registers_rewired [llength $targets]"
puts $summary "old_cone_cells [dict size $old_cone]"
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed [llength $removed]"
puts $summary "registers_renamed [llength $renamed]"
puts $summary "nets_rerouted [llength $rerouted]"
puts $summary "router_violations $violations"
close $summary
puts [exec cat $reports/eco31_patch.summary]
