# Slice control that keeps a waiting entry's WRITE acknowledge in its buffer

lassign $argv input output
set file [open $input]
set source [read $file]
close $file

# Tie the acknowledge term of the response pop to 0
if {![regsub {(assign response_pop = \(take_response && !\(lookup_waiting && )!response_write_ack\)\)} $source {\1!1'b0))} source]} {
    error "no acknowledge term in the response pop of $input"
}
puts "Tied the acknowledge term of the response pop to 0 in [file tail $output]"

set file [open $output w]
puts -nonewline $file $source
close $file
