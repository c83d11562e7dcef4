# openroad -exit tests/cases/sram_on_root.tcl, with DEF and OUT: a design with a built tree whose SB0 takes
# its clock from the net behind the root buffer, early as a separate macro tree would clock it, which
# check_clock must refuse
source flow/settings.tcl
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set root [$iterm getInst] }
}
if {$root eq ""} { error "clk drives no root buffer" }
set trunk [[$root findITerm Y] getNet]
set pin [[$block findInst [macro sb0]] findITerm clk]
$pin disconnect
$pin connect $trunk
puts "[macro sb0]/clk moved to [$trunk getName] behind [$root getName]"
write_def $env(OUT)
