# deliberate test bug: the transfer start and the error ignore whether the setup phase was seen, as in release 4.0
set path build/eco41/src/rtl/ddnp_apb_regs.sv

set file [open $path]
set text [read $file]
close $file

foreach {pattern replacement} {
    {assign start = access && setup_seen;} {assign start = access \&\& 1'b1;}
    {assign unseen_access = access && !setup_seen;} {assign unseen_access = access \&\& 1'b0;}
} {
    set found [regsub -all $pattern $text $replacement text]
    if {$found != 1} {
        puts stderr "setup_seen_off: '$pattern' appears $found times in $path, expected once"
        exit 1
    }
}

set file [open $path w]
puts -nonewline $file $text
close $file
puts "setup_seen_off: setup_seen neither gates the transfer start nor raises the error in $path"
