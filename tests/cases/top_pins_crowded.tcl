# Top with two scale-up pins on neighbouring tracks and one outside the column

source [file join [file dirname [info script]] .. .. flow top geometry.tcl]

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

# su_rsp_data[1] goes onto the track east of su_rsp_data[0]
set box [pin_box {su_rsp_data[0]}]
set layer [$box getTechLayer]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]
set next [lindex $tracks [expr {[lsearch -exact $tracks $x] + 1}]]
set width [ord::dbu_to_microns [$layer getWidth]]
place_pin -pin_name {su_rsp_data[1]} -layer [$layer getName] \
    -location [list [ord::dbu_to_microns $next] 0.12] -pin_size [list $width 0.24]
puts "Moved su_rsp_data\[1\] to [ord::dbu_to_microns $next] um on [$layer getName], beside su_rsp_data\[0\]"

# su_req_valid goes 20 um west of the column, on a free M5 track under slice 1
set m5 [$tech findLayer M5]
set m5_tracks [lsort -integer -unique [[$block findTrackGrid $m5] getGridX]]
set column_left [ord::microns_to_dbu $geometry::column_left]
set target [expr {$column_left - [ord::microns_to_dbu 20]}]
foreach track $m5_tracks {
    if {$track >= $target} {
        break
    }
}
place_pin -pin_name su_req_valid -layer M5 -location [list [ord::dbu_to_microns $track] 0.12] \
    -pin_size [list [ord::dbu_to_microns [$m5 getWidth]] 0.24]
puts "Moved su_req_valid to [ord::dbu_to_microns $track] um on M5, west of the column"

write_db $::env(CASE_OUTPUT)
