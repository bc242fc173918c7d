# Top global route figures

# Route the repaired top again from scratch
# The repairs' incremental routes reroute only the nets that they touched, around all the
# others, so the overflow grew from 893 at the stage's first route to 1,360 after them
# (top-25-links), and a fresh route of that result with the stage's rounds kept 1,099.
# Detailed routing then starts from the fresh route's guides.
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    set reroute_args [concat $::env(GLOBAL_ROUTE_ARGS) \
        [list -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt]]
    if {$::env(ENABLE_RESISTANCE_AWARE)} {
        lappend reroute_args -resistance_aware
    }
    log_cmd global_route {*}$reroute_args
    log_cmd estimate_parasitics -global_routing

    # Repair slew and capacitance on the fresh route's wires
    # The fresh route moves wires that the repair had sized its repeaters for: run
    # top-26-column ended with 611 pins over the slew limit at SS, up to 647 ps at a repeater
    # chain's input, against 319 at the stage's global route. The repair here sizes for the
    # wires that detailed routing follows, and only its changed nets are routed again.
    set slew_before [sta::max_slew_violation_count]
    repair_design_helper

    # Repair setup and hold on the fresh route's wires as well
    # The stage's own timing repair runs before the fresh route, which then moved setup at SS
    # from the repair's figure to -23.1 ps and hold at SS to -17.4 ps (run top-30-strip). This
    # repair works on the wires that detailed routing follows, with the flow's margins.
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    repair_timing_helper
    log_cmd global_route -start_incremental
    log_cmd detailed_placement
    log_cmd global_route -end_incremental {*}[expr {$::env(ENABLE_RESISTANCE_AWARE) ? {-resistance_aware} : {}}] \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute_repair.rpt
    log_cmd estimate_parasitics -global_routing
    puts "Pins over the slew limit on the fresh route: $slew_before before its repair,\
        [sta::max_slew_violation_count] after"
    puts [format "Worst setup and hold slack on the fresh route: %.1f ps and %.1f ps before its repair,\
        %.1f ps and %.1f ps after" $setup_before $hold_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set stage groute
source [file join [file dirname [info script]] report_stage.tcl]
