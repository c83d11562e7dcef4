# openroad -exit scripts/check_floorplan.tcl, with DEF naming a placed or routed design
source flow/settings.tcl

# targets of the specification's floorplan and scan plan
set target_utilization 56.0
set target_orientation {sb0 MY sb1 R0 pa0 MY pa1 MY st0 MY st1 R0}
set target_row_width 14.0
set target_apb_strip 14.0
set target_capture_channel 18.0
set target_tap_reach 30.0
set target_chains 8
set target_pclk_chain 7
set target_top_layer M7
set target_clock_window 0.05
set target_slvt_share 32.0
set target_stack_gap 0.096
set target_spare_clusters 22
set target_spare_reach {apb 25.0 capture 25.0 frontend 38.0 statistics 25.0 north 38.0}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc judge {name faults {note ""}} {
    if {[llength $faults]} {
        incr ::failed
        puts "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " (and [expr {[llength $faults] - 10}] more)" : ""}]"
    } else {
        incr ::passed
        puts "PASS $name[expr {$note ne "" ? " ($note)" : ""}]"
    }
}
proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
proc level {layer} {
    [$::tech findLayer $layer] getRoutingLevel
}

# settings against the targets
set faults {}
if {$utilization_target > $target_utilization} { lappend faults "utilization_target $utilization_target" }
if {$apb_strip < $target_apb_strip} { lappend faults "apb_strip $apb_strip" }
if {$capture_channel < $target_capture_channel} { lappend faults "capture_channel $capture_channel" }
if {$row_min_width < $target_row_width} { lappend faults "row_min_width $row_min_width" }
if {$tap_distance > $target_tap_reach} { lappend faults "tap_distance $tap_distance" }
if {$scan_chains != $target_chains} { lappend faults "scan_chains $scan_chains" }
if {$scan_chain_pclk != $target_pclk_chain} { lappend faults "scan_chain_pclk $scan_chain_pclk" }
foreach layer [list $max_routing_layer $grid_pin_layer] {
    if {[level $layer] > [level $target_top_layer]} { lappend faults "layer $layer above $target_top_layer" }
}
foreach {key name orientation} $macros {
    if {[dict get $target_orientation $key] ne $orientation} { lappend faults "$key in $orientation" }
}
judge settings $faults

# utilization: cells with taps plus macros over the core; fillers and decaps count for nothing, and the
# figure with decaps counted is given beside it
set cell_area 0
set macro_area 0
set decap_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[string match DECAP* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_decaps [expr {100.0 * ($cell_area + $macro_area + $decap_area) / $core_area}]
judge utilization [expr {$utilization > $target_utilization ? [list [format "%.2f%% over %.1f%%" $utilization $target_utilization]] : {}}] \
    [format "%.2f%%; decaps %.1f um2, %.2f%% with them" $utilization [expr {$decap_area / $dbu / $dbu}] $with_decaps]

# threshold mix: share of SLVT among the logic cells, taps and fillers aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set faults {}
if {!$cells} { lappend faults "no logic cells" }
if {$share > $target_slvt_share} { lappend faults [format "%.1f%% of %d cells over %.0f%%" $share $cells $target_slvt_share] }
judge "slvt share" $faults [format "%d of %d cells, %.1f%%" $slvt $cells $share]

# macros: orientation, never turned, and flush with the south core edge or stacked on a macro that is,
# at most the stack gap above it
set faults {}
set macro_boxes {}
foreach {key name orientation} $macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name missing"
        continue
    }
    set box [$inst getBBox]
    dict set macro_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] ne [dict get $target_orientation $key]} { lappend faults "$name in [$inst getOrient]" }
}
set stack_gap [expr {round($target_stack_gap * $dbu)}]
set flush [dict filter $macro_boxes script {key box} { expr {[lindex $box 1] == [$core yMin]} }]
set grown 1
while {$grown} {
    set grown 0
    dict for {key box} $macro_boxes {
        if {[dict exists $flush $key]} continue
        lassign $box x0 y0 x1
        dict for {below under} $flush {
            lassign $under u0 - u1 v1
            if {$y0 >= $v1 && $y0 - $v1 <= $stack_gap && $x0 < $u1 && $u0 < $x1} {
                dict set flush $key $box
                set grown 1
                break
            }
        }
    }
}
dict for {key box} $macro_boxes {
    if {![dict exists $flush $key]} { lappend faults "$key at y [um [lindex $box 1]], off the core edge [um [$core yMin]]" }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY MX R180}} { lappend faults "[$inst getName] turned [$inst getOrient]" }
}
judge macros $faults

# strip and channel widths, halo to halo
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
lassign [dict get $macro_boxes sb0] sb0_x0 - sb0_x1
lassign [dict get $macro_boxes sb1] sb1_x0
set strip [expr {$sb0_x0 - $halo - [$core xMin]}]
set channel [expr {$sb1_x0 - $sb0_x1 - 2 * $halo}]
if {$strip < $target_apb_strip * $dbu} { lappend faults "APB strip [um $strip] um" }
if {$channel < $target_capture_channel * $dbu} { lappend faults "capture channel [um $channel] um" }
judge channels $faults "APB strip [um $strip] um, capture channel [um $channel] um"

# keep-outs: rows and cells stay a halo away from every macro, and no row piece is narrow
set faults {}
set keepouts {}
dict for {key box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts $key [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}
proc inside_keepout {x0 y0 x1 y1} {
    foreach {key u0 v0 u1 v1} $::keepouts {
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { return $key }
    }
    return ""
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $target_row_width * $dbu} { lappend faults "row [$row getName] [um [$box dx]] um wide" }
    set key [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$key ne ""} { lappend faults "row [$row getName] inside the halo of $key" }
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}

# a cell is judged in the row piece that holds its centre; after global placement some lie in none yet
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set row_spans {}
foreach row $rows {
    lassign $row y x0 x1
    dict lappend row_spans [expr {($y - [$core yMin]) / $row_height}] [list $y $x0 $x1]
}
proc row_of {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set index [expr {(([$box yMin] + [$box yMax]) / 2 - [$::core yMin]) / $::row_height}]
    if {![dict exists $::row_spans $index]} { return "" }
    foreach span [dict get $::row_spans $index] {
        lassign $span y x0 x1
        if {$x >= $x0 && $x <= $x1} { return $y }
    }
    return ""
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cells {}
set off_row {}
set off_site 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    if {([$box yMin] - [$core yMin]) % $row_height || ([$box xMin] - [$core xMin]) % $site_width} { incr off_site }
    set row [row_of $box]
    if {$row ne ""} { lappend cells [list $inst $row] } else { lappend off_row [$inst getName] }
}
set judged "[llength $cells] of [expr {[llength $cells] + [llength $off_row]}] cells in rows"

# once the placement is legal every cell must stand in a row piece, and so outside every halo
set legal [expr {$off_site == 0}]
if {$legal} {
    foreach name $off_row { lappend faults "$name stands in no row" }
}
judge keep-outs $faults "[llength $rows] row pieces, [expr {$legal ? "legal placement" : "$off_site cells not yet legal"}]"

# taps: each row piece has one, and every cell lies within reach of a tap in its row
set taps {}
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set faults {}
foreach row $rows {
    lassign $row y x0 x1
    set found 0
    if {[dict exists $taps $y]} {
        foreach x [dict get $taps $y] {
            if {$x >= $x0 && $x <= $x1} { set found 1; break }
        }
    }
    if {!$found} { lappend faults "no tap in the row at y [um $y] from x [um $x0]" }
}
set reach [expr {$target_tap_reach * $dbu}]
set far 0
foreach cell $cells {
    lassign $cell inst row
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set best ""
    if {[dict exists $taps $row]} {
        foreach tap [dict get $taps $row] {
            set distance [expr {abs($tap - $x)}]
            if {$best eq "" || $distance < $best} { set best $distance }
        }
    }
    if {$best eq "" || $best > $reach} {
        incr far
        if {$far <= 10} { lappend faults "[$inst getName] [expr {$best eq "" ? "has no tap in its row" : "[um $best] um from a tap"}]" }
    }
}
judge taps $faults "reach $target_tap_reach um, $judged"

# pin sides and layers
proc side {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set faults {}
set pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set bpins [$term getBPins]
    if {![llength $bpins]} {
        lappend faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    dict set pins $name [list [side $box] $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    switch -glob -- $name {
        VDD - VSS { set expected [list * $grid_pin_layer] }
        bus_in_* { set expected {north M5} }
        bus_out_* { set expected {south M5} }
        det_* { set expected {east {M4 M6}} }
        clk - pclk - rst_n - presetn { set expected {west M4} }
        default { set expected {west {M4 M6}} }
    }
    lassign $expected edge layers
    if {$edge ne "*" && [side $box] ne $edge} { lappend faults "$name on the [side $box] edge" }
    if {$layer ni $layers} { lappend faults "$name on $layer" }
    if {[level $layer] > [level $target_top_layer]} { lappend faults "$name above $target_top_layer" }
}
if {[dict exists $pins clk]} {
    lassign [dict get $pins clk] - - - - y0 y1
    set offset [expr {abs(($y0 + $y1) / 2.0 - [$die dy] / 2.0) / [$die dy]}]
    if {$offset > $target_clock_window} { lappend faults "clk [format %.0f [expr {100 * $offset}]]% off the middle of the west edge" }
}
set north_rows [expr {[tcl::mathfunc::max {*}[lmap {key box} $macro_boxes { lindex $box 3 }]] + $halo}]
dict for {name pin} $pins {
    if {[string match det_* $name] && [lindex $pin 4] < $north_rows} { lappend faults "$name below the north row region" }
}
judge "pin sides" $faults "[dict size $pins] ports"

# every south bus pin at the same x and layer as its north twin
set faults {}
set twins 0
dict for {name pin} $pins {
    if {![string match bus_in_* $name]} continue
    set twin [string map {bus_in_ bus_out_} $name]
    if {![dict exists $pins $twin]} {
        lappend faults "$twin missing"
        continue
    }
    lassign $pin - layer x0 x1
    lassign [dict get $pins $twin] - twin_layer u0 u1
    if {$layer ne $twin_layer || $x0 != $u0 || $x1 != $u1} {
        lappend faults "$twin at x [um $u0] on $twin_layer, $name at x [um $x0] on $layer"
    }
    incr twins
}
judge "bus twins" $faults "$twins pairs"

# scan chains, traced from each scan_in through buffers and lock-up latches to SI pins and on from QN
set scan_masters [dict values $scan_swap]
proc first_stage {name} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}
proc loads_through_repeaters {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getBTerms] { lappend found [list port [$term getName]] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] in $::scan_masters && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[is_repeater $inst] || ([string match DLLx* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D")} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set faults {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set domain [expr {$chain == $target_pclk_chain ? "pclk" : "clk"}]
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$term getNet]
    set length 0
    set last ""
    while 1 {
        set loads [loads_through_repeaters $net]
        set flops [lmap load $loads { if {[lindex $load 0] eq "flop"} { lindex $load 1 } else continue }]
        set ports [lmap load $loads { if {[lindex $load 0] eq "port"} { lindex $load 1 } else continue }]
        if {[llength $flops] > 1} {
            lappend faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        if {![llength $flops]} {
            if {"scan_out\[$chain\]" ni $ports} { lappend faults "chain $chain does not reach scan_out\[$chain\]" }
            if {$last ne "" && [first_stage [$last getName]]} {
                lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
            }
            break
        }
        set flop [lindex $flops 0]
        set name [$flop getName]
        if {[dict exists $chained $name]} {
            lappend faults "chain $chain meets $name again"
            break
        }
        dict set chained $name $chain
        if {[clock_root [$flop findITerm CLK]] ne $domain} { lappend faults "$name in chain $chain is not clocked by $domain" }
        if {[first_stage $name]} { lappend faults "$name in chain $chain is a synchronizer first stage" }
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at $name"
            break
        }
    }
    lappend lengths $length
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters && ![dict exists $chained [$inst getName]]} {
        lappend faults "[$inst getName] is in no chain"
    }
    if {[dict exists $scan_swap $master] && ![first_stage [$inst getName]]} {
        lappend faults "[$inst getName] was not swapped for a scan flop"
    }
}
judge "scan chains" $faults "lengths [join $lengths {, }]"

# Spare cells: the clusters and their mix of cells, placed and locked, every input on its cluster's tie cell
# and every gate output open, and every flip-flop that stands in a row within its region's reach of a cluster.
# A spare that a fix in metal has used (SPARES_USED names its mapping) has each listed pin on its listed net and
# every other input tied.
set faults {}
set clusters {}
set used_pins {}
if {[info exists env(SPARES_USED)] && $env(SPARES_USED) ne ""} {
    source $env(SPARES_USED)
    foreach {name pin net} $eco_connections {
        if {[string match spare_* $name]} { dict set used_pins $name $pin $net }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_[a-z]+\d+)_(\w+?)(?:_(\d+|clk|pclk))?$} $name -> cluster kind]} continue
    dict lappend clusters $cluster $inst
}
set expected_mix [dict create tielo [list $spare_tie_low 1] tiehi [list $spare_tie_high 1]]
foreach {kind cell count} $spare_gates { dict set expected_mix $kind [list $cell $count] }
set kinds {}
set centres {}
set used {}
set left {}
set cluster_spares {}
dict for {cluster insts} $clusters {
    set mix {}
    set x0 {}
    set x1 {}
    set y0 {}
    set y1 {}
    foreach inst $insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        regexp {^spare_[a-z]+\d+_([a-z0-9]+)} $name -> kind
        set listed [expr {[dict exists $used_pins $name] ? [dict get $used_pins $name] : {}}]
        dict for {pin net_name} $listed {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || [$net getName] ne $net_name} { lappend faults "$name/$pin is not on $net_name" }
        }
        if {$kind ni {tielo tiehi}} { dict incr cluster_spares $cluster }
        if {[dict size $listed]} {
            lappend used "$name ($kind, $cluster)"
        } elseif {$kind ni {tielo tiehi}} {
            dict lappend left $cluster $kind
        }
        if {$kind eq "flop"} {
            if {$master ne $spare_flop} { lappend faults "$name is $master" }
            set net [[$inst findITerm D] getNet]
            if {![dict exists $listed D] && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} { lappend faults "$name/D is not tied" }
            if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend faults "$name/SE is open" }
        } else {
            dict incr mix $kind
            if {![dict exists $expected_mix $kind]} {
                lappend faults "$name is of no spare kind"
            } elseif {[lindex [dict get $expected_mix $kind] 0] ne $master} {
                lappend faults "$name is $master"
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[dict exists $listed [[$iterm getMTerm] getName]]} continue
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} { lappend faults "$name/[[$iterm getMTerm] getName] is not tied" }
                } elseif {$kind eq "tielo"} {
                    if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} { lappend faults "$name drives no tie net" }
                } elseif {$net ne "NULL"} {
                    lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
                }
            }
        }
        dict incr kinds $kind
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is [$inst getPlacementStatus]" }
        set box [$inst getBBox]
        lappend x0 [$box xMin]
        lappend x1 [$box xMax]
        lappend y0 [$box yMin]
        lappend y1 [$box yMax]
    }
    dict for {kind spec} $expected_mix {
        set have [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
        if {$have != [lindex $spec 1]} { lappend faults "$cluster holds $have $kind, not [lindex $spec 1]" }
    }
    if {![dict exists $kinds flop]} { lappend faults "$cluster has no flop" }
    lappend centres [list $cluster [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x1]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$y0] + [tcl::mathfunc::max {*}$y1]) / 2}]]
}
if {[dict size $clusters] != $target_spare_clusters} {
    lappend faults "[dict size $clusters] clusters, not $target_spare_clusters"
}

# the region of a point: the north band above the macros, else the column between two macro columns
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap {key box} $macro_boxes { lindex $box 3 }]] + $halo}]
proc spare_region {x y} {
    global band_bottom macro_boxes halo
    if {$y >= $band_bottom} { return north }
    set west apb
    foreach key {sb0 sb1 pa0 st0 st1} {
        if {$x >= [lindex [dict get $macro_boxes $key] 0] - $halo} { set west $key }
    }
    dict get {apb apb sb0 capture sb1 frontend pa0 frontend st0 statistics st1 statistics} $west
}
set worst 0
set worst_flop ""
set second_worst 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *DFF* [$master getName]] && [$master getName] ni $scan_masters} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[row_of $box] eq ""} continue
    incr flops
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set second ""
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
        if {$best eq "" || $distance < $best} {
            set second $best
            set best $distance
        } elseif {$second eq "" || $distance < $second} {
            set second $distance
        }
    }
    if {$second ne "" && $second > $second_worst} { set second_worst $second }
    set region [spare_region $x $y]
    if {$best eq "" || $best > [dict get $target_spare_reach $region] * $dbu} {
        lappend faults "[$inst getName] in the $region region [expr {$best eq "" ? "has no cluster" : "is [um $best] um from a cluster"}]"
    }
    if {$best ne "" && $best > $worst} {
        set worst $best
        set worst_flop [$inst getName]
    }
}
set counts [join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }] {, }]
dict for {name pins} $used_pins {
    if {[$block findInst $name] eq "NULL"} { lappend faults "used spare $name is not in the design" }
}
judge spares $faults "[dict size $clusters] clusters ($counts); $flops flops in rows, the furthest [um $worst] um from a cluster and [um $second_worst] um from a second"

# what a fix in metal has left, by kind and by cluster
if {[llength $used]} {
    puts "spares used: [join $used {, }]"
}
set left_kinds {}
dict for {cluster kinds_left} $left {
    foreach kind $kinds_left { dict incr left_kinds $kind }
}
puts "spares left: [join [lmap kind [lsort [dict keys $left_kinds]] { format "%s %d" $kind [dict get $left_kinds $kind] }] {, }]"
foreach cluster [lsort -dictionary [dict keys $left]] {
    set tally {}
    foreach kind [dict get $left $cluster] { dict incr tally $kind }
    set total [llength [dict get $left $cluster]]
    set full [dict get $cluster_spares $cluster]
    if {$total < $full} {
        puts "spares left in $cluster: $total of $full ([join [lmap kind [lsort [dict keys $tally]] { format "%s %d" $kind [dict get $tally $kind] }] {, }])"
    }
}

# routing layers of every wire in the DEF, signal and supply
set faults {}
set wires 0
set handle [open $env(DEF)]
while {[gets $handle line] >= 0} {
    foreach {- layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+) (\w+)} $line] {
        incr wires
        set found [$tech findLayer $layer]
        if {$found eq "NULL"} {
            lappend faults "unknown layer $layer"
        } elseif {[$found getRoutingLevel] > [level $target_top_layer]} {
            lappend faults "wire on $layer"
        }
    }
}
close $handle
judge "routing layers" [lsort -unique $faults] "$wires wire segments, $target_top_layer and below"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
