# Slice control whose held snoops wait until their line's entry frees

lassign $argv input output
set file [open $input]
set source [read $file]
close $file

# Hold each snoop on its entry number and release it only when that entry retires
set connections {
    {.push_slot     (match_tail),}   {.push_slot     (match_index),}
    {.retire        (take_advance),} {.retire        (take_advance && next_last),}
    {.retire_slot   (next_head),}    {.retire_slot   (next_index),}
}
foreach {slot entry} $connections {
    if {[string first $slot $source] < 0} {
        error "no connection $slot of the snoop-hold queue in $input"
    }
    set source [string map [list $slot $entry] $source]
}
puts "Released held snoops only when their entry retires in [file tail $output]"

set file [open $output w]
puts -nonewline $file $source
close $file
