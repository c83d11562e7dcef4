source flow/settings.tcl
source flow/common.tcl
source $::env(LAYOUT_HOOKS)
read_stage_scenes detail_place

set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $tree_route_layers

# a buffer between each port and the logic it meets, which later repairs keep; registers and lone
# repeaters at ports stay as they are
proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}
set buffered {}
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] in {clk pclk} || [$net getSigType] in {POWER GROUND}} continue
    set masters [lmap iterm [$net getITerms] { master_of $iterm }]
    if {![llength $masters]} continue
    if {[llength $masters] == 1 && [regexp {^(BUF|INV|HB|TIE)} [lindex $masters 0]]} continue
    if {![llength [lsearch -all -inline -not -regexp $masters {^(SDF|DFF|DHL|DLL)}]]} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    lappend buffered [$term getName]
}
puts "port buffers: [llength $buffered] added ([join $buffered {, }])"
keep_port_buffers
estimate_parasitics -placement

# trees of clk and pclk from their west pins
# The SRAM clock pins stay on the net: the tree builder takes them as leaves of the register tree, and
# check_clock.tcl holds them to the registers' window.
build_clock_trees $tree_buffers $tree_root_buffer $tree_max_skew

# The bus stage's registers take the clock one level above their leaf. The pass-through then launches
# earlier, and its input, whose minimum delay counts from the mean arrival, needs less hold delay, so the hop
# between stacked copies gains on both ends.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_bus_stage.* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        error "[$inst getName] is not clocked from a tree buffer"
    }
    set parent [[$driver findITerm A] getNet]
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr moved
    if {[llength [$leaf getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
    }
}
if {$moved != 36} { error "$moved bus stage registers moved, not 36" }
puts "bus stage: $moved registers clocked one level above their leaf"

# port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
dict for {mode sdc} [mode_constraints] {
    read_constraints $sdc $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Shift mode clocks both trees from one tester clock, so the shorter pclk tree gets the difference as buffers
# at its root. Otherwise every path between the domains, and the pclk chain's ports, need hold buffers at
# their ends. In func mode the clocks stay asynchronous.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}
set_scene func_SS
set root_net [[[ord::get_db_block] findBTerm pclk] getNet]
set delay_buffers 0
set gap [expr {[mean_arrival clk] - [mean_arrival pclk]}]
set step 0.0
while {$gap > $step / 2.0} {
    insert_buffer -buffer_cell $pclk_root_buffer -net [$root_net getName] -buffer_name pclk_delay -net_name pclk_delay
    incr delay_buffers
    estimate_parasitics -placement
    set left [expr {[mean_arrival clk] - [mean_arrival pclk]}]
    set step [expr {$gap - $left}]
    set gap $left
    if {$step <= 0} { error "a delay buffer at the pclk root added no delay" }
}
puts [format "pclk root: %d delay buffers, mean arrival %.1f ps against clk %.1f ps at SS" \
    $delay_buffers [mean_arrival pclk] [mean_arrival clk]]

set reports $::env(BUILD)/reports
file mkdir $reports
report_clock_skew -scenes func_SS > $reports/cts.skew
write_stage cts
