# Slice with part of its link on the west edge

read_db $::env(CASE_INPUT)

# Move the down-link valid and class pins from the east edge to the west edge
set offset 40
foreach name {dn_valid dn_class[0] dn_class[1]} {
    place_pin -pin_name $name -layer M4 -location [list 0 $offset] -pin_size {0.048 0.024} \
        -force_to_die_boundary
    puts "Moved $name to the west edge at $offset um"
    incr offset
}

write_db $::env(CASE_OUTPUT)
