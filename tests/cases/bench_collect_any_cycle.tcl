# Flit packer that copies a write beat whenever it is offered, pair or not

lassign $argv input output
set file [open $input]
set source [read $file]
close $file

# Drop the wait for a cycle in which no first-issue request takes half 1
if {![regsub {wire collect = collect_want & \([^;]*\);} $source {wire collect = collect_want;} source]} {
    error "no write beat copy in $input"
}
puts "Copied write beats in any cycle in [file tail $output]"

set file [open $output w]
puts -nonewline $file $source
close $file
