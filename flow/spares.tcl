source flow/settings.tcl
source flow/common.tcl
read_stage scan_swap

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# macro columns from west to east, each with its halo
set columns {}
dict for {key spec} [macro_table] {
    set box [[$block findInst [lindex $spec 0]] getBBox]
    lappend columns [list $key [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set columns [lsort -integer -index 1 $columns]
set band_bottom [tcl::mathfunc::max {*}[lmap column $columns { lindex $column 3 }]]

# Row regions: the strip west of the first column, each channel between two columns, and the band above all
# of them. A region takes the key of the column to its west.
set regions {}
set west [$core xMin]
set west_key apb
foreach column $columns {
    lassign $column key x0 x1
    if {$x0 - $west >= $row_min_width * $dbu} {
        lappend regions [list $west_key $west [$core yMin] $x0 $band_bottom]
    }
    if {$x1 > $west} {
        set west $x1
        set west_key $key
    }
}
if {[$core xMax] - $west >= $row_min_width * $dbu} {
    lappend regions [list $west_key $west [$core yMin] [$core xMax] $band_bottom]
}
lappend regions [list band [$core xMin] $band_bottom [$core xMax] [$core yMax]]

# Clusters stand at the centres of an nx by ny division of the region, so no point of it is further than
# w/2nx + h/2ny from one. The division with the fewest cells that keeps within the region's reach is taken.
proc division {width height reach} {
    set best ""
    for {set nx 1} {$nx <= 32} {incr nx} {
        set left [expr {$reach - $width / (2.0 * $nx)}]
        if {$left <= 0} continue
        set ny [expr {max(1, int(ceil($height / (2.0 * $left))))}]
        if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} { set best [list $nx $ny] }
    }
    return $best
}

# free sites of each row, as intervals between the cells already placed (taps)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] {}]
}
proc taken {y} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] == $y} { lappend spans [list [$box xMin] [$box xMax]] }
    }
    return $spans
}
proc overlaps {x0 x1 spans} {
    foreach span $spans {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 1 }
    }
    return 0
}

# room for a cluster of the given width near (x, y): the nearest row first, then rows above and below, and
# within a row the site nearest the centre that leaves the cluster clear of every placed cell
proc find_room {x y width} {
    global rows site_width row_height
    set candidates {}
    foreach entry $rows {
        lassign $entry row x0 y0 x1
        if {$x1 - $x0 < $width} continue
        set rise [expr {abs($y0 + $row_height / 2 - $y)}]
        lappend candidates [list $rise $entry]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign [lindex $candidate 1] row x0 y0 x1
        set spans [taken $y0]
        set start [expr {$x0 + round(($x - $width / 2 - $x0) / double($site_width)) * $site_width}]
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site_width}]
                if {$left < $x0 || $left + $width > $x1} continue
                if {![overlaps $left [expr {$left + $width}] $spans]} { return [list $row $left $y0] }
            }
        }
    }
    error "no room for a spare cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set low_master [$db findMaster $spare_tie_low]
set high_master [$db findMaster $spare_tie_high]
set flop_master [$db findMaster $spare_flop]

proc add_spare {name master row x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    expr {$x + [$master getWidth]}
}

# each cluster: the tie cells, the gates, and a scan flop on each clock that its region uses
set cluster_width [expr {[$low_master getWidth] + [$high_master getWidth]}]
foreach {kind cell count} $spare_gates {
    set cluster_width [expr {$cluster_width + $count * [[$db findMaster $cell] getWidth]}]
}
set count 0
foreach entry $regions {
    lassign $entry key x0 y0 x1 y1
    if {![dict exists $spare_regions $key]} { error "no spare settings for the region east of $key" }
    lassign [dict get $spare_regions $key] region reach clocks
    set reach [expr {$reach * $dbu}]
    set width [expr {$cluster_width + [llength $clocks] * [$flop_master getWidth]}]
    lassign [division [expr {$x1 - $x0}] [expr {$y1 - $y0}] $reach] nx ny
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set name [format "spare_%s%d" $region [expr {$j * $nx + $i}]]
            set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}]
            set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]
            lassign [find_room $x $y $width] row left bottom
            set start $left

            set tie_net [odb::dbNet_create $block ${name}_low]
            set left [add_spare ${name}_tielo $low_master $row $left $bottom]
            [[$block findInst ${name}_tielo] findITerm L] connect $tie_net
            set left [add_spare ${name}_tiehi $high_master $row $left $bottom]
            [$block findInst ${name}_tiehi] setDoNotTouch 1

            foreach {kind cell number} $spare_gates {
                set master [$db findMaster $cell]
                for {set k 0} {$k < $number} {incr k} {
                    set left [add_spare ${name}_${kind}_$k $master $row $left $bottom]
                    foreach iterm [[$block findInst ${name}_${kind}_$k] getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                    }
                }
            }

            foreach clock $clocks {
                set flop ${name}_flop_$clock
                set left [add_spare $flop $flop_master $row $left $bottom]
                set inst [$block findInst $flop]
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            }
            # Gates and tie keep their cells and the tie net its loads. The flop is left free, since the chains
            # are stitched and reordered through it later, and it is placed and locked like the rest.
            foreach iterm [$tie_net getITerms] {
                set inst [$iterm getInst]
                if {[$inst getMaster] ne $flop_master} { $inst setDoNotTouch 1 }
            }
            $tie_net setDoNotTouch 1
            incr count
            puts [format "spares: %-12s at (%.2f, %.2f) um" $name [expr {($start + $left) / 2.0 / $dbu}] \
                [expr {($bottom + $row_height / 2.0) / $dbu}]]
        }
    }
    puts [format "spares: region %-10s %6.1f x %5.1f um, reach %.0f um, %d by %d clusters" $region \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$reach / double($dbu)}] $nx $ny]
}
puts "spares: $count clusters"

global_connect
write_stage spares
