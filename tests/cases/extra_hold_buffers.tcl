# openroad -exit tests/cases/extra_hold_buffers.tcl, with DEF, OUT and COUNT: a routed design given COUNT
# unplaced hold buffers, which check-hold-buffers must refuse once they pass its bound
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < $env(COUNT)} {incr index} {
    odb::dbInst_create $block $buffer hold_fault_$index
}
puts "added $env(COUNT) hold buffers"
write_def $env(OUT)
