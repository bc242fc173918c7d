# Down-link register band

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# Collect each link's registers with the select gate in front of each
# A buffer or inverter in front stays free, since placement may remove it.
set units [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_downlink/g_link\\?\[(\d)\\?\]\.(data_n|class_n|valid_n)} [$inst getName] -> link]} {
        continue
    }
    set unit {}
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        foreach iterm [[$data getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                lappend unit $driver
            }
        }
    }
    lappend unit $inst
    dict lappend units $link $unit
}
if {[dict size $units] != 8} {
    error "found the registers of [dict size $units] down-links, expected 8"
}

# Find the band's rows and what already stands in them
set band_low [ord::microns_to_dbu [expr {$geometry::leg_height - $geometry::link_band_depth}]]
set band_high [expr {$band_low + [ord::microns_to_dbu $geometry::link_band_height]}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
}
set rows [lsort -integer -index 0 $rows]
if {![llength $rows]} {
    error "no rows in the link band"
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} {
        continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the first free x at or after a point in a row, with room for a width, or "" if none
proc free_x {taken y x width limit} {
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $blocked {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x $high
                set moved 1
            }
        }
    }
    return [expr {$x + $width <= $limit ? $x : ""}]
}

# Give each link an eighth of the band, west to east in the order of its slice's side
# Slices 0 to 4 reach the column by its west and north edges and 5 to 7 by its east edge.
lassign [lindex $rows 0] first_y row_low row_high
set span [expr {($row_high - $row_low) / 8}]
set placed 0
set order {0 2 1 3 4 5 6 7}
for {set position 0} {$position < 8} {incr position} {
    set link [lindex $order $position]
    set units_left [dict get $units $link]
    set range_low [expr {$row_low + $position * $span}]
    set range_high [expr {$range_low + $span}]
    set per_row [expr {int(ceil(double([llength $units_left]) / [llength $rows]))}]
    set pitch [expr {$span / max(1, $per_row)}]
    foreach row $rows {
        lassign $row y low high orient site
        set cursor $range_low
        for {set slot 0} {$slot < $per_row && [llength $units_left]} {incr slot} {
            set unit [lindex $units_left 0]
            set width 0
            foreach cell $unit {
                incr width [[$cell getMaster] getWidth]
            }
            set target [expr {max($cursor, $range_low + $slot * $pitch)}]
            set target [expr {$low + (($target - $low + $site - 1) / $site) * $site}]
            set x [free_x $taken $y $target $width $range_high]
            if {$x eq ""} {
                break
            }
            foreach cell $unit {
                $cell setOrient $orient
                $cell setLocation $x $y
                $cell setPlacementStatus FIRM
                set cell_width [[$cell getMaster] getWidth]
                dict lappend taken $y [list $x [expr {$x + $cell_width}]]
                incr x $cell_width
                incr placed
            }
            set cursor $x
            set units_left [lrange $units_left 1 end]
        }
    }
    if {[llength $units_left]} {
        error "link $link: [llength $units_left] registers found no room in the band"
    }
}
puts [format "Link band: %d cells fixed from %.3f to %.3f um for global placement" $placed \
    [ord::dbu_to_microns $band_low] [ord::dbu_to_microns $band_high]]

# Spread the host response and writeback port registers down the column's east edge
# Their wires come from the south notch edge over slices 5 to 7, where M6 is the top's only
# layer across. With the registers beside the inner corner every wire turned into the
# column's top 40 um, and 76% of the overflow of the trial global route of top-15-cts lay
# there, in gcells crossed mostly by host_rsp_data and host_wb_data. Each register is fixed
# in the strip in the order of its pin. The cells on the port nets still land at the corner,
# where the legalization pulls them, so in top-16-cts the corner kept 1,459 overflow.
set keyed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_rsp_merge/data_(low|middle|high)_n\\?\[(\d+)\\?\]} $name -> part bit]} {
        lappend keyed [list [expr {[dict get {low 0 middle 224 high 448} $part] + $bit}] 0 $name]
    } elseif {[regexp {^u_host_rx/u_wb_queue/g_slot\\?\[(\d)\\?\]\.data\\?\[(\d+)\\?\]} $name -> slot bit]} {
        lappend keyed [list [expr {1000 + $bit}] $slot $name]
    }
}
set port_registers [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
if {[llength $port_registers] < 1600} {
    error "found [llength $port_registers] host response and writeback registers, expected about 1,700"
}

set strip_right [ord::microns_to_dbu $geometry::column_right]
set strip_left [expr {$strip_right - [ord::microns_to_dbu $geometry::host_band_width]}]
set strip_low [ord::microns_to_dbu $geometry::host_band_low]
set strip_high [ord::microns_to_dbu $geometry::host_band_high]
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_low && [$box yMax] <= $strip_high && [$box xMax] >= $strip_right
        && ([$box yMax] <= $band_low || [$box yMin] >= $band_high)} {
        lappend strip_rows [list [$box yMin] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
}
set strip_rows [lsort -integer -decreasing -index 0 $strip_rows]
set per_row [expr {int(ceil(double([llength $port_registers]) / max(1, [llength $strip_rows])))}]
set index 0
set fixed 0
foreach row $strip_rows {
    lassign $row y orient site row_left
    set x [expr {$row_left + (($strip_left - $row_left + $site - 1) / $site) * $site}]
    for {set slot 0} {$slot < $per_row && $index < [llength $port_registers]} {incr slot} {
        set cell [$block findInst [lindex $port_registers $index]]
        set width [[$cell getMaster] getWidth]
        set free [free_x $taken $y $x $width $strip_right]
        if {$free eq ""} {
            break
        }
        $cell setOrient $orient
        $cell setLocation $free $y
        $cell setPlacementStatus FIRM
        dict lappend taken $y [list $free [expr {$free + $width}]]
        set x [expr {$free + $width + 2 * $site}]
        incr index
        incr fixed
    }
}
if {$index < [llength $port_registers]} {
    error "[expr {[llength $port_registers] - $index}] host port registers found no room in the strip"
}
puts [format "Host port strip: %d registers fixed from %.3f to %.3f um" $fixed \
    [ord::dbu_to_microns $strip_low] [ord::dbu_to_microns $strip_high]]

# Buffers beside the slice outputs in the link channels
source [file join [file dirname [info script]] link_buffers.tcl]
