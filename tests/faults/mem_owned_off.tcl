# deliberate test bug: the memory acknowledge completes whether or not the core took the request that is up,
# as in release 3.0
set path rtl/ddnp_core_ctrl.sv

set file [open $path]
set text [read $file]
close $file

set found [regsub -all {\(mem_owned && (\(\(waiting_grant && grant && cmd_write\) \|\| reading\))\)} $text {(1'b1 \&\& \1)} damaged]
if {$found != 1} {
    puts stderr "mem_owned_off: the guarded completion appears $found times in $path, expected once"
    exit 1
}

set file [open $path w]
puts -nonewline $file $damaged
close $file
puts "mem_owned_off: mem_complete ignores mem_owned in $path"
