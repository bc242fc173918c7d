# Placed slice report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report setup and hold, worst over the corners
puts "Setup binds at the slow corner and hold at the fast one"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "Failing setup endpoints: [sta::endpoint_violation_count max]"
puts "Failing hold endpoints: [sta::endpoint_violation_count min]"

# Report the worst setup paths
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Report area and cell use
report_design_area
report_cell_usage

# Estimate congestion with the global router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt

# Write the layout picture
gui::show "source [file join [file dirname [info script]] image.tcl]" false
