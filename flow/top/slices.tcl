# Slice placement

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# Find the slices by master and number them by instance name
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rau_slice"} {
        continue
    }
    if {![regexp {u_slice(\d+)$} [$inst getName] -> number]} {
        error "slice instance [$inst getName] has no number"
    }
    dict set slices $number $inst
}
if {[dict size $slices] != [llength $geometry::slice_cells]} {
    error "found [dict size $slices] slices, the floorplan has [llength $geometry::slice_cells]"
}

# Centre each slice in its cell
# place_macro moves each copy onto the track grid, so the link pins land on tracks.
dict for {number inst} $slices {
    lassign [lindex $geometry::slice_cells $number] column leg orientation
    set x [expr {[geometry::cell_left $column $leg] + ($geometry::column_width - $geometry::slice_width) / 2}]
    set y [expr {$leg * $geometry::leg_height + ($geometry::leg_height - $geometry::slice_height) / 2}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "Placed %s at %.3f %.3f %s" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] $orientation]
}
