# Slice control whose held snoops wait until their line's entry frees

lassign $argv input output
set file [open $input]
set source [read $file]
close $file

# Hold each snoop on its entry number, found from the table's hits, and release it
# only when that entry retires
set connections {
    {.push_slot     (other_tail),}   {.push_slot     (held_entry),}
    {.retire        (take_advance),} {.retire        (take_advance && next_last),}
    {.retire_slot   (next_head),}    {.retire_slot   (next_index),}
}
foreach {slot entry} $connections {
    if {[string first $slot $source] < 0} {
        error "no connection $slot of the snoop-hold queue in $input"
    }
    set source [string map [list $slot $entry] $source]
}

set encode {
    reg [5:0] held_entry;
    integer held_position;

    always @(*) begin
        held_entry = 6'd0;
        for (held_position = 0; held_position < ENTRIES; held_position = held_position + 1)
            if (u_pending.other_hit[held_position])
                held_entry = held_position[5:0];
    end

    rau_slice_snoop_hold u_snoop_hold (}
set instance "\n    rau_slice_snoop_hold u_snoop_hold ("
if {[string first $instance $source] < 0} {
    error "no snoop-hold queue in $input"
}
set source [string map [list $instance $encode] $source]
puts "Released held snoops only when their entry retires in [file tail $output]"

set file [open $output w]
puts -nonewline $file $source
close $file
