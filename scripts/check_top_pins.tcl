# Top pin check: the scale-up pins under the top column
#
# The design review's DR-14 found that the scale-up pins do not fit on M5 and M7 alone, and
# the plan answers it with pins on alternate M3, M5 and M7 tracks within the column. This
# check holds a top database (the floorplan or any later stage) to that answer:
#   - every bit of su_req_* and su_rsp_* has exactly one pin shape, on the die's south edge;
#   - each shape is on M3, M5 or M7 and centred on a track of its layer;
#   - each lies within the column's span across;
#   - no two of them share a track, or lie on neighbouring tracks, of one layer;
#   - su_req lies west of clk and su_rsp east of it.
# Inputs: CHECK_ODB, and SLICE_SIZE and SLICE_CHANNEL for the outline (geometry.tcl).
# It prints one PASS or FAIL line an item and exits 1 on any FAIL, and also when a port is
# missing or no pin is found, so that an empty database never passes.

source [file join [file dirname [info script]] .. flow top geometry.tcl]

set failures 0
proc verdict {ok item text} {
    puts [format "%-8s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}
proc first {items {count 5}} {
    set shown [lrange $items 0 [expr {$count - 1}]]
    if {[llength $items] > $count} {
        lappend shown ...
    }
    return [join $shown ", "]
}

# The plan's rule
set pin_layers {M3 M5 M7}
set port_pattern {^su_(req|rsp)_}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL     input        no top database (CHECK_ODB)"
    exit 1
}
puts "Checking the scale-up pins of $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne "rau_top"} {
    puts "FAIL     input        the database holds [$block getName], not rau_top"
    exit 1
}
set die [$block getDieArea]
set column_low [ord::microns_to_dbu $geometry::column_left]
set column_high [ord::microns_to_dbu $geometry::column_right]

# Track positions of each layer, by layer name
set track_index {}
foreach layer_name $pin_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        verdict 0 tracks "no track grid on $layer_name"
        continue
    }
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set index 0
    set positions {}
    foreach track [lsort -integer -unique $tracks] {
        dict set positions $track $index
        incr index
    }
    dict set track_index $layer_name $positions
}

# Collect the pins
set bits 0
set misplaced {}
set off_layer {}
set off_track {}
set outside {}
set by_layer {}
set clock_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {![regexp $port_pattern $name]} {
        continue
    }
    incr bits
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend misplaced "$name ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    set layer_name [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] != [$die yMin]} {
        lappend misplaced "$name (not on the south edge)"
    }
    if {$layer_name ni $pin_layers} {
        lappend off_layer "$name on $layer_name"
        continue
    }
    if {![dict exists $track_index $layer_name $x]} {
        lappend off_track "$name at [format %.3f [ord::dbu_to_microns $x]] um on $layer_name"
        continue
    }
    if {[$box xMin] < $column_low || [$box xMax] > $column_high} {
        lappend outside "$name at [format %.3f [ord::dbu_to_microns $x]] um"
    }
    dict lappend by_layer $layer_name [list [dict get $track_index $layer_name $x] $name $x]
}

verdict [expr {$bits > 0 && [llength $misplaced] == 0}] pins \
    "$bits scale-up bits, each one pin on the south edge; [llength $misplaced] not [first $misplaced]"
verdict [expr {$bits > 0 && [llength $off_layer] == 0}] layers \
    "on [join $pin_layers {, }]; [llength $off_layer] on another layer [first $off_layer]"
verdict [expr {$bits > 0 && [llength $off_track] == 0}] tracks \
    "centred on a track of their layer; [llength $off_track] off track [first $off_track]"
verdict [expr {$bits > 0 && [llength $outside] == 0}] column \
    [format "within the column from %.3f to %.3f um; %d outside %s" $geometry::column_left \
        $geometry::column_right [llength $outside] [first $outside]]

# Alternate tracks: the index gap between two pins of one layer is at least 2
set crowded {}
set counts {}
foreach layer_name $pin_layers {
    set pins [lsort -integer -index 0 [expr {[dict exists $by_layer $layer_name] ? [dict get $by_layer $layer_name] : {}}]]
    lappend counts "$layer_name [llength $pins]"
    for {set i 1} {$i < [llength $pins]} {incr i} {
        lassign [lindex $pins [expr {$i - 1}]] previous_index previous_name
        lassign [lindex $pins $i] index name
        if {$index - $previous_index < 2} {
            lappend crowded "$previous_name and $name on $layer_name"
        }
    }
}
verdict [expr {$bits > 0 && [llength $crowded] == 0}] alternate \
    "no two pins of a layer on one track or neighbouring tracks ([join $counts {, }]); [llength $crowded] pairs [first $crowded]"

# Request west of the clock, response east of it
set wrong_side {}
if {$clock_x eq ""} {
    verdict 0 sides "no clk pin"
} else {
    foreach {layer_name pins} $by_layer {
        foreach pin $pins {
            lassign $pin index name x
            if {([string match su_req_* $name] && $x >= $clock_x) || ([string match su_rsp_* $name] && $x <= $clock_x)} {
                lappend wrong_side $name
            }
        }
    }
    verdict [expr {$bits > 0 && [llength $wrong_side] == 0}] sides \
        "su_req west and su_rsp east of clk at [format %.3f [ord::dbu_to_microns $clock_x]] um; [llength $wrong_side] on the wrong side [first $wrong_side]"
}

puts "Top pin check: $failures failed"
exit [expr {$failures > 0}]
