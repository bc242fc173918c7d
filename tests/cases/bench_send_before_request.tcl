# Slice control whose send path never yields to a request

lassign $argv input output
set file [open $input]
set source [read $file]
close $file

# Keep the send hold low, so that every send start takes the request's cycle
if {![regsub {send_yield_q <= send_yield;} $source {send_yield_q <= 1'b0;} source]} {
    error "no send hold in $input"
}
puts "Tied the send hold low in [file tail $output]"

set file [open $output w]
puts -nonewline $file $source
close $file
