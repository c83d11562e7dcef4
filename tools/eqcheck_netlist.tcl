# laypnr tools/eqcheck_netlist.tcl: the stage's netlist without the scan outputs, which the RTL ties low
read_db $env(STAGE_DB)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out\[*} [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells $env(REMOVE_CELLS) $env(OUT)
