# openroad -exit scripts/check_abutment.tcl, with LEF (the block's abstract) and OUT (a folder)
source flow/settings.tcl
read_lef $tech_lef
read_lef $::env(LEF)

set master [[ord::get_db] findMaster ddnp]
if {$master eq "NULL"} { error "$::env(LEF) has no macro ddnp" }
set width [$master getWidth]
set height [$master getHeight]

# twins by name, every bus_out_* with its bus_in_*
set outputs {}
set inputs {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[string match bus_out_* $name]} { lappend outputs $name }
    if {[string match bus_in_* $name]} { lappend inputs $name }
}
set faults {}
foreach name $inputs {
    if {[string map {bus_in_ bus_out_} $name] ni $outputs} { lappend faults "$name has no twin" }
}
foreach name $outputs {
    if {[string map {bus_out_ bus_in_} $name] ni $inputs} { lappend faults "$name has no twin" }
}

# two copies, the upper one's south edge on the lower one's north edge, and each pair on a net of its own
set def $::env(OUT)/stack.def
set channel [open $def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN stack ;"
puts $channel "UNITS DISTANCE MICRONS [[ord::get_db_tech] getDbUnitsPerMicron] ;"
puts $channel "DIEAREA ( 0 0 ) ( $width [expr {2 * $height}] ) ;"
puts $channel "COMPONENTS 2 ;\n- u_upper ddnp + FIXED ( 0 $height ) N ;\n- u_lower ddnp + FIXED ( 0 0 ) N ;\nEND COMPONENTS"
puts $channel "NETS [llength $outputs] ;"
foreach name [lsort -dictionary $outputs] {
    set twin [string map {bus_out_ bus_in_} $name]
    puts $channel "- [string map {bus_out_ hop_} $name] ( u_upper $name ) ( u_lower $twin ) ;"
}
puts $channel "END NETS\nEND DESIGN"
close $channel
read_def $def

# pin shapes of an instance's terminal in the top's coordinates, as {layer x0 y0 x1 y1}
proc shapes {iterm} {
    set inst [$iterm getInst]
    if {[$inst getOrient] ne "R0"} { error "[$inst getName] is turned [$inst getOrient]" }
    lassign [$inst getLocation] x y
    set found {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            lappend found [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $found
}

# Two shapes join where they touch or overlap on one layer along at least the layer's least width. A corner
# or a sliver does not count.
proc contact {one other} {
    lassign $one layer x0 y0 x1 y1
    lassign $other other_layer u0 v0 u1 v1
    if {$layer ne $other_layer} { return 0 }
    set least [[[ord::get_db_tech] findLayer $layer] getWidth]
    set across [expr {min($x1, $u1) - max($x0, $u0)}]
    set along [expr {min($y1, $v1) - max($y0, $v0)}]
    expr {($across >= $least && $along >= 0) || ($along >= $least && $across >= 0)}
}

set block [ord::get_db_block]
set upper [$block findInst u_upper]
set lower [$block findInst u_lower]
set lower_shapes {}
foreach iterm [$lower getITerms] {
    foreach shape [shapes $iterm] { lappend lower_shapes [list [[$iterm getMTerm] getName] $shape] }
}

set joined 0
set layers {}
foreach net [$block getNets] {
    set south [$upper findITerm [string map {hop_ bus_out_} [$net getName]]]
    set north [$lower findITerm [string map {hop_ bus_in_} [$net getName]]]
    if {$south eq "NULL" || $north eq "NULL"} {
        lappend faults "[$net getName] does not join a pair"
        continue
    }
    set name [[$south getMTerm] getName]
    set twin [[$north getMTerm] getName]
    set touching 0
    foreach shape [shapes $south] {
        foreach item $lower_shapes {
            lassign $item other other_shape
            if {![contact $shape $other_shape]} continue
            if {$other eq $twin} {
                incr touching
                dict set layers [lindex $shape 0] 1
            } else {
                lappend faults "$name of u_upper touches $other of u_lower"
            }
        }
    }
    if {$touching} {
        incr joined
    } else {
        lappend faults "open: $name of u_upper does not touch $twin of u_lower"
    }
}

puts "check_abutment: [llength $outputs] pairs, $joined joined on [join [dict keys $layers] {, }]"
foreach fault $faults {
    puts "FAIL abutment: $fault"
}
if {[llength $faults]} { exit 1 }
if {$joined == 0} {
    puts "FAIL abutment: no pair"
    exit 1
}
puts "PASS abutment: every bus_out pin of u_upper touches its bus_in twin of u_lower, zero opens"
