# Trial global route of the top's tree database, to judge a spacing rule for the eight slice
# clock wires before it goes into the route stage (groute_pre.tcl).
#
# The global router keeps its clock layers for clock nets without a leaf, and the slice's clk
# pin makes each wire from the column out to a slice a leaf, so those wires take the signal
# layers (top-19-groute). A 2 um spacing rule on M2 to M5 kept them on M6, but the stage's
# route then stopped in its first round with GRT-0229 at a slice clock pin (top-20-groute).
#
# Settings, from the environment:
#   CLOCK_WIRE_RULE     the rule's layers and spacing in um, such as "M2:M4 2.0", or "none"
#   TRIAL_ROUTE_ROUNDS  rounds of overflow removal, 0 for a first route alone (default 0)
#   TRIAL_TAG           name of this trial's report, top_clock_wire_TAG.txt and top_clock_TAG.txt
#   TRIAL_PIN_ACCESS    1 to run the router's pin access first, as the route stage does (default 0)
#   TRIAL_RESISTANCE_AWARE  a percentage of critical nets: route with -resistance_aware and
#                       -critical_nets_percentage of that figure (default: neither)
# The route's errors stop the script, so a rule that breaks the router fails the trial.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] groute_capacity.tcl]
groute_capacity::apply

set rule [expr {[info exists ::env(CLOCK_WIRE_RULE)] ? $::env(CLOCK_WIRE_RULE) : "none"}]
set rounds [expr {[info exists ::env(TRIAL_ROUTE_ROUNDS)] ? $::env(TRIAL_ROUTE_ROUNDS) : 0}]
set tag [expr {[info exists ::env(TRIAL_TAG)] ? $::env(TRIAL_TAG) : "wire_trial"}]
set block [ord::get_db_block]

# The eight slice clock wires
set slice_nets {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "rau_slice"} {
        lappend slice_nets [$inst getName] [[$inst findITerm clk] getNet]
    }
}
if {[llength $slice_nets] != 16} {
    error "found [expr {[llength $slice_nets] / 2}] slice clock wires, not 8"
}

if {$rule ne "none"} {
    lassign $rule layers spacing
    create_ndr -name slice_clock_trial -spacing [list $layers $spacing]
    foreach {slice net} $slice_nets {
        assign_ndr -ndr slice_clock_trial -net [$net getName]
    }
}
puts "Trial $tag: rule '$rule' on [expr {[llength $slice_nets] / 2}] slice clock wires, $rounds rounds"

set start [clock seconds]
if {[info exists ::env(TRIAL_PIN_ACCESS)] && $::env(TRIAL_PIN_ACCESS)} {
    pin_access
    puts [format "pin access %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
}
set resistance {}
if {[info exists ::env(TRIAL_RESISTANCE_AWARE)] && $::env(TRIAL_RESISTANCE_AWARE) ne ""} {
    set resistance [list -resistance_aware -critical_nets_percentage $::env(TRIAL_RESISTANCE_AWARE)]
}
puts "Trial $tag: route options '$resistance'"
global_route -allow_congestion -congestion_iterations $rounds -verbose {*}$resistance \
    -congestion_report_file $::env(REPORTS_DIR)/top_clock_wire_${tag}_congestion.rpt
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Guides of each wire by layer
set lines [list [format "trial %s: rule '%s', %d rounds, global route %.1f minutes" $tag $rule $rounds $minutes]]
foreach {slice net} $slice_nets {
    set by_layer [dict create]
    foreach guide [$net getGuides] {
        dict incr by_layer [[$guide getLayer] getName]
    }
    set counts [lmap layer [lsort [dict keys $by_layer]] {format "%s %d" $layer [dict get $by_layer $layer]}]
    lappend lines [format "%-10s %-24s guides %s" $slice [$net getName] [join $counts " "]]
}

# Slice clock pins at the global route's parasitics
estimate_parasitics -global_routing
set stage $tag
source [file join [file dirname [info script]] clock_report.tcl]

set report [open $::env(REPORTS_DIR)/top_clock_wire_$tag.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
