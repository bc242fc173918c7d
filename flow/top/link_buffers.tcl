# Link output buffers
#
# Each slice output on a link edge that faces another slice gets a buffer in the link
# channel beside its pin (geometry.tcl, link_regions), which drives the wire over the
# neighbouring slices to the column. The buffers are placed before global placement, in the
# free site nearest to the pin, and fixed, so that the placer and the repair keep them there.
# Outputs of slices whose link edge faces the column (slices 1 and 5) and the scan outputs on
# the south edge keep their wires.

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $geometry::link_buffer]
if {$master eq "NULL"} {
    error "no cell $geometry::link_buffer"
}
set buffer_width [$master getWidth]
set regions [lmap region [geometry::link_regions] {lmap value $region {ord::microns_to_dbu $value}}]

# Rows of each link channel, as {bottom left right orientation site_width}
set channel_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach region $regions {
        lassign $region left bottom right top
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
            dict lappend channel_rows $region [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
                [[$row getSite] getWidth]]
        }
    }
}
foreach region $regions {
    if {![dict exists $channel_rows $region]} {
        error "the link channel [lmap value $region {ord::dbu_to_microns $value}] has no rows"
    }
}

# Spans already taken in each row, by the row's bottom
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the free site-aligned x in a row nearest to a point, with room for a width, or ""
proc nearest_free_x {taken row x width} {
    lassign $row y low high orientation site_width
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set best ""
    for {set left $low} {$left + $width <= $high} {incr left $site_width} {
        set free 1
        foreach span $blocked {
            lassign $span span_low span_high
            if {$left < $span_high && $left + $width > $span_low} {
                set free 0
                break
            }
        }
        if {$free && ($best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
            set best $left
        }
    }
    return $best
}

# Buffer each output pin on a link channel
set added 0
set slices_seen 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rau_slice"} {
        continue
    }
    incr slices_seen
    regexp {u_slice(\d+)$} [$inst getName] -> number
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        if {[string match scan_out* $pin_name]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        # The channel beside the pin, if any
        set channel ""
        set margin [ord::microns_to_dbu 2.0]
        foreach region $regions {
            lassign $region left bottom right top
            if {$pin_y >= $bottom && $pin_y <= $top && $pin_x >= $left - $margin && $pin_x <= $right + $margin} {
                set channel $region
            }
        }
        if {$channel eq ""} {
            continue
        }

        # The nearest free place, by rows in order of distance from the pin
        set best {}
        set by_distance {}
        foreach row [dict get $channel_rows $channel] {
            lappend by_distance [list [expr {abs([lindex $row 0] - $pin_y)}] $row]
        }
        foreach entry [lsort -integer -index 0 $by_distance] {
            lassign $entry row_distance row
            if {$best ne "" && $row_distance >= [lindex $best 0]} {
                break
            }
            set x [nearest_free_x $taken $row $pin_x $buffer_width]
            if {$x eq ""} {
                continue
            }
            set distance [expr {abs($x + $buffer_width / 2 - $pin_x) + abs([lindex $row 0] - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $row]
            }
        }
        if {$best eq ""} {
            error "no room in the link channel for the buffer of [$inst getName]/$pin_name"
        }
        lassign $best distance x row
        lassign $row y

        # Insert the buffer between the pin and the net's loads
        set name [string map {[ _ ] {}} "linkbuf_${number}_$pin_name"]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setOrient [lindex $row 3]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        set load_net [odb::dbNet_create $block ${name}_net]
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                $load disconnect
                $load connect $load_net
            }
        }
        foreach port [$net getBTerms] {
            $port disconnect
            $port connect $load_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $load_net

        # Tie the supplies before the buffer is kept from the resizer, since global_connect
        # skips a cell marked do not touch (ODB-0383), which left all 1,392 buffers of run
        # top-26-column without supply
        foreach supply {VDD VSS} {
            [$buffer findITerm $supply] connect [$block findNet $supply]
        }
        $buffer setDoNotTouch 1
        dict lappend taken $y [list $x [expr {$x + $buffer_width}]]
        incr added
    }
}
if {$slices_seen != [llength $geometry::slice_cells]} {
    error "found $slices_seen slices, the floorplan has [llength $geometry::slice_cells]"
}
global_connect
puts "Link buffers: $added $geometry::link_buffer beside the slice outputs in [llength $regions] link channels"
