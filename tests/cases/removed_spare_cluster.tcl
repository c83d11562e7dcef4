# openroad -exit tests/cases/removed_spare_cluster.tcl, with DEF and OUT: a placed design without the spare
# cluster spare_frontend2, whose flop is bridged out of its chain, which check_floorplan must refuse
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_frontend2_* [$inst getName]]} continue
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL"} {
        set from [$scan_in getNet]
        set to [[$inst findITerm QN] getNet]
        foreach iterm [$to getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $from
            }
        }
        foreach term [$to getBTerms] {
            $term disconnect
            $term connect $from
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} { error "no cell of spare_frontend2" }
odb::dbNet_destroy [$block findNet spare_frontend2_low]
puts "removed $removed cells of spare_frontend2"
write_def $env(OUT)
