# tclsh scripts/register_names.tcl MAPPING NETLIST: renames, in a copy of a routed netlist for the equivalence
# proof, each spare flip-flop that a fix in metal has taken to the name that the patched RTL's synthesis gives the
# register, as the mapping's eco_registers lists them. The proof pairs registers by name first and finds no
# partner for a register that keeps its spare name.
lassign $argv mapping path
source $mapping

set file [open $path]
set text [read $file]
close $file

dict for {spare register} $eco_registers {
    set escaped [string map {\\ \\\\ & \\&} "\\$register "]
    set found [regsub -all -- "(\n \\S+ )[string map {. \\.} $spare] \\(" $text "\\1$escaped (" text]
    if {$found != 1} {
        puts stderr "register_names: $spare appears $found times in $path, expected once"
        exit 1
    }
    puts "register_names: $spare is named $register"
}

set file [open $path w]
puts -nonewline $file $text
close $file
