# Slice abstract for the top

# The stock abstract blocks every layer that the slice uses, M6 included, which leaves the
# top no route over a slice. This one blocks M1 to M5 and shows the M6 straps as supply pins.
source [file join [file dirname [info script]] slice_lef.tcl]
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Stop on a slice that the top's outline was not drawn for
lassign $::env(SLICE_SIZE) planned_width planned_height
if {abs($width - $planned_width) > 0.001 || abs($height - $planned_height) > 0.001} {
    error "the slice is $width by $height um, but SLICE_SIZE is $planned_width by $planned_height um"
}

# Return a box in um, relative to the die origin
proc microns {box} {
    set die [[ord::get_db_block] getDieArea]
    return [list [ord::dbu_to_microns [expr {[$box xMin] - [$die xMin]}]] \
        [ord::dbu_to_microns [expr {[$box yMin] - [$die yMin]}]] \
        [ord::dbu_to_microns [expr {[$box xMax] - [$die xMin]}]] \
        [ord::dbu_to_microns [expr {[$box yMax] - [$die yMin]}]]]
}

# Collect the signal pins
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [concat [list [$bterm getName] $direction [[$box getTechLayer] getName]] [microns $box]]
        }
    }
}

# Collect the M6 straps of each supply net
set supplies {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "STRIPE"} {
                lappend supplies [concat [list [$net getName] $type M6] [microns $box]]
            }
        }
    }
}
if {[llength $supplies] == 0} {
    error "the slice has no M6 straps"
}

write_slice_lef $::env(SLICE_ABSTRACT) $width $height $pins $supplies \
    "Abstract of rau_slice for the top, written by flow/top/abstract.tcl"
puts [format "Wrote %s: %.3f by %.3f um, %d pin shapes, %d M6 straps" $::env(SLICE_ABSTRACT) $width $height \
    [llength $pins] [llength $supplies]]
