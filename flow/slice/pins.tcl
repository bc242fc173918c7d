# Slice pins

# Return the bits of each named port or bus in order
proc port_bits {names} {
    set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
    set bits {}
    foreach name $names {
        set width 0
        foreach port $ports {
            if {[string first "$name\[" $port] == 0} {
                incr width
            }
        }
        if {$width == 0 && $name ni $ports} {
            error "no port $name"
        }
        if {$width == 0} {
            lappend bits $name
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    return $bits
}

# Place the down-link in the lowest 50 um of the east edge and the up-link above it
set down_link [port_bits {dn_valid dn_class dn_data dn_credit}]
set up_link [port_bits {up_valid up_class up_data up_credit idle_req}]
puts "Link pins: [llength $down_link] down, [llength $up_link] up, east edge M4"
set_io_pin_constraint -pin_names $down_link -region right:0-50 -group -order
set_io_pin_constraint -pin_names $up_link -region right:50-100 -group -order

# Place clock, reset and scan on the south edge
set south [port_bits {scan_in scan_en rst_n clk scan_out}]
puts "South pins: [llength $south], M5"
set_io_pin_constraint -pin_names $south -region bottom:* -group -order

# Place every pin, on M4 at the east edge and M5 at the south edge
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096
