# openroad -exit tests/cases/sram_on_port.tcl, with DEF and OUT: a design with a built tree whose ST1 takes
# its clock straight from the clk port, as a separate macro tree would clock it, which check_clock must refuse
source flow/settings.tcl
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set pin [[$block findInst [macro st1]] findITerm clk]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
write_def $env(OUT)
