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
}

set stage groute
source [file join [file dirname [info script]] report_stage.tcl]
