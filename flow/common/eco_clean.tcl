# ECO clean route session
#
# Sourced by eco.tcl with ECO_CLEAN set, in a session of its own after the ECO's sessions
# have ended, on the ECO's output (ECO_INPUT = 5_route.odb). The ECO routes its changed nets
# with every other net frozen, and the router does not hold a new wire to the convex corner
# spacing against a frozen shape. When the ECO's corner check leaves findings
# (eco_corner_left.txt, written with ECO_CORNER_KEEP = 1), this session destroys the wire of
# every signal net, keeps every net's guides, and runs the detailed router on the whole
# database as the flow's own route does. Without findings it changes nothing.
#
# Two lighter forms were tried on the slice of run slice-16-clean and not kept. With every
# wire in place and no net frozen, the router reworked the whole slice in its first pass (25
# minutes on 11 threads, 2,772 violations) and stopped in its third with DRT-1231 on seven
# scan pins that it found no access point for. Routing again only the nets on both sides of
# each finding, with every other net frozen, took four to five minutes a round and went from
# 7 findings to 5, 5, 1, 1, 1 and 1, each time against another frozen neighbour.

set report [open $::env(REPORTS_DIR)/eco.txt a]
fconfigure $report -buffering line
set left_file $::env(OBJECTS_DIR)/eco_corner_left.txt
if {![file exists $left_file]} {
    puts "The ECO left no corner findings, so there is no clean route"
    puts $report "clean route: none, no corner findings left"
    close $report
    exit
}
set channel [open $left_file]
set left_nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {[llength $left_nets] == 0} {
    error "$left_file lists no nets"
}
set clean_started [clock seconds]
puts $report "clean route: [llength $left_nets] nets with corner findings left, every signal wire\
    destroyed and the whole database routed again from its guides"

# Route with the flow's arguments. The stored pin access is computed afresh, as in the
# ECO's route sessions.
set route_args [flow_route_args]
set drc_report $::env(REPORTS_DIR)/eco_clean_drc.rpt
file delete -force $drc_report
lappend route_args -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_clean_maze.log -verbose 1
set block [ord::get_db_block]
set wired_before [count_wired $block]
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "Destroyed the wires of $destroyed signal nets, guides kept"
clear_pin_access
log_cmd detailed_route {*}$route_args

# Repeat the antenna repair as the flow does
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        log_cmd detailed_route {*}$route_args
        incr antenna_rounds
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_clean_antennas.log

# Count the router's violations
if {![file exists $drc_report]} {
    error "the router wrote no violation report ($drc_report)"
}
set route_violations 0
set drc [open $drc_report]
foreach line [split [read $drc] \n] {
    if {[regexp {^\s*violation type:} $line]} {
        incr route_violations
    }
}
close $drc
set wired_after [count_wired $block]
puts "Detailed route violations after the clean route: $route_violations"
puts $report "clean route: nets with wires $wired_before before and $wired_after after,\
    route time [expr {[clock seconds] - $clean_started}] s, detailed route violations $route_violations"

# The router moves no cell, so the fill stays; connect the supplies of any new diode
global_connect
set unrouted [expr {![design_is_routed]}]
if {$route_violations > 0 || $unrouted} {
    close $report
    write_db $block_results/eco_failed.odb
    if {$unrouted} {
        error "the clean route left unrouted nets (eco_failed.odb)"
    }
    error "the clean route left $route_violations detailed route violations ($drc_report, eco_failed.odb)"
}
file delete -force $left_file
write_and_time $report
