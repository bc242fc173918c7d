# Slice snoop-hold queue whose second place compares its slot with bit 1 clear

lassign $argv input output
set file [open $input]
set source [read $file]
close $file

# Clear bit 1 of the slot that place 1 waits for wherever it is compared
set cleared {(place == 1 ? {slot_q[5:2], 1'b0, slot_q[0]} : slot_q) == retire_slot}
set count [regsub -all -- {slot_q == retire_slot} $source $cleared source]
if {$count != 2} {
    error "expected two compares of the stored slot in $input, found $count"
}
puts "Cleared bit 1 of place 1's slot in both compares in [file tail $output]"

set file [open $output w]
puts -nonewline $file $source
close $file
