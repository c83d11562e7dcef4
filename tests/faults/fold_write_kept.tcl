# deliberate test bug: the refresh engine forgets a store write that lands while a fold runs
set path rtl/ddnp_refresh.sv

set file [open $path]
set text [read $file]
close $file

set found [regsub -all {\(fold_busy && fold_done_refresh && post_pending < 2'd2\s+&& apb_store_write && apb_store_context == fold_done_context\)(\s+fold_written <= 1'b1;)} \
    $text {(1'b0)\1} damaged]
if {$found != 1} {
    puts stderr "fold_write_kept: the condition of fold_written appears $found times in $path, expected once"
    exit 1
}

set file [open $path w]
puts -nonewline $file $damaged
close $file
puts "fold_write_kept: fold_written is never set in $path"
