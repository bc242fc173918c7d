# Trial global route of the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] geometry.tcl]

# Route once, keeping the overflow
# Ten rounds of overflow removal bound the run, since each takes minutes at this size.
# TRIAL_ROUTE_ROUNDS=0 gives the first route's overflow in a few minutes, which compares two
# placements at equal effort.
source $::env(FASTROUTE_TCL)
# The route stage's capacity outside the rows (groute_capacity.tcl); TRIAL_PLATFORM_CAPACITY=1
# keeps the platform's quarter everywhere, as the trials before run top-23-capacity had it.
if {![info exists ::env(TRIAL_PLATFORM_CAPACITY)] || !$::env(TRIAL_PLATFORM_CAPACITY)} {
    source [file join [file dirname [info script]] groute_capacity.tcl]
    groute_capacity::apply
}
set report_dir $::env(REPORTS_DIR)
set rounds [expr {[info exists ::env(TRIAL_ROUTE_ROUNDS)] ? $::env(TRIAL_ROUTE_ROUNDS) : 10}]
puts "Global route of [llength [get_nets *]] nets, $rounds rounds of overflow removal"
global_route -allow_congestion -congestion_iterations $rounds -verbose \
    -congestion_report_file $report_dir/5_1_groute_congestion.rpt

# Time setup at the slow corner and hold at the fast one, with clocks still ideal
estimate_parasitics -global_routing
foreach {scene delay} {slow max fast min} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format end > $report_dir/5_1_groute_$scene.rpt
    report_checks -path_delay $delay -scenes $scene -fields {capacitance slew fanout} >> $report_dir/5_1_groute_$scene.rpt
}
sta::redirect_file_begin $report_dir/5_1_groute_timing.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
puts "max slew violations [sta::max_slew_violation_count]"
puts "max capacitance violations [sta::max_capacitance_violation_count]"
puts "max fanout violations [sta::max_fanout_violation_count]"
sta::redirect_file_end
puts [exec cat $report_dir/5_1_groute_timing.rpt]

# Return {edge layer nets tracks} for one edge of the top column, given as a vertical or
# horizontal line segment. A net crosses the edge where one of its guides on a layer
# across the edge reaches the line.
proc edge_crossings {name along at low high} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set line [ord::microns_to_dbu $at]
    set first [ord::microns_to_dbu $low]
    set last [ord::microns_to_dbu $high]
    set across [expr {$along eq "x" ? "HORIZONTAL" : "VERTICAL"}]
    set counts [dict create]
    foreach net [$block getNets] {
        set seen {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set tech_layer [$guide getLayer]
            if {[$tech_layer getDirection] ne $across} {
                continue
            }
            set layer [$tech_layer getName]
            if {$along eq "x"} {
                set crosses [expr {[$box xMin] < $line && [$box xMax] >= $line && [$box yMax] > $first && [$box yMin] < $last}]
            } else {
                set crosses [expr {[$box yMin] < $line && [$box yMax] >= $line && [$box xMax] > $first && [$box xMin] < $last}]
            }
            if {$crosses && [lsearch $seen $layer] < 0} {
                lappend seen $layer
                dict incr counts $layer
            }
        }
    }
    set rows {}
    foreach layer [lsort [dict keys $counts]] {
        set tech_layer [$tech findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        set positions [expr {$along eq "x" ? [$grid getGridY] : [$grid getGridX]}]
        set tracks 0
        foreach position $positions {
            if {$position >= $first && $position <= $last} {
                incr tracks
            }
        }
        lappend rows [list $name $layer [dict get $counts $layer] $tracks]
    }
    return $rows
}

# Count the nets that cross each edge of the top column, by layer
set west [expr {$geometry::column_left - $geometry::channel / 2}]
set east [expr {$geometry::column_right + $geometry::channel / 2}]
set middle [expr {$geometry::leg_height / 2}]
set crossings [concat \
    [edge_crossings "west, lower half" x $west 0 $middle] \
    [edge_crossings "west, upper half" x $west $middle $geometry::leg_height] \
    [edge_crossings "north" y $geometry::leg_height $west $geometry::corner_x] \
    [edge_crossings "east" x $east 0 $geometry::leg_height]]
set table [open $report_dir/5_1_groute_crossings.rpt w]
puts $table [format "%-18s %-6s %8s %8s %6s" edge layer nets tracks use]
foreach row $crossings {
    lassign $row name layer nets tracks
    puts $table [format "%-18s %-6s %8d %8d %5.0f%%" $name $layer $nets $tracks [expr {100.0 * $nets / max(1, $tracks)}]]
}
close $table
puts [exec cat $report_dir/5_1_groute_crossings.rpt]

# Save the pictures and the routed database
gui::show "source [file join [file dirname [info script]] images.tcl]" false
orfs_write_db $::env(RESULTS_DIR)/5_1_groute.odb
