# openroad -exit tests/cases/overfull_core.tcl, with DEF and OUT: a routed design given unplaced buffers
# until cells with taps and macros fill 57% of the core, which check_floorplan must refuse
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} { set used [expr {$used + [$master getWidth] * double([$master getHeight])}] }
}
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set area [expr {[$buffer getWidth] * double([$buffer getHeight])}]
set wanted [expr {0.57 * [$core dx] * double([$core dy])}]
set count [expr {max(0, int(ceil(($wanted - $used) / $area)))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer overfull_$index
}
puts "added $count buffers"
write_def $env(OUT)
