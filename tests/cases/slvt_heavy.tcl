# openroad -exit tests/cases/slvt_heavy.tcl, with DEF and OUT: a routed design in which two of every five
# LVT gates are swapped for their SLVT twins, which check_floorplan must refuse. Registers and clock gates
# stay LVT, as the flow keeps them.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} continue
    if {[incr index] % 5 < 2} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
write_def $env(OUT)
