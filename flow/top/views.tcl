# Top timing view

# Check the corner
# read_liberty.tcl unsets the name corner when it ends, so the view's corner has its own.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1 || $view_corner ni {slow typical fast}} {
    error "CORNERS must name exactly one of slow, typical and fast, not '$view_corner'"
}
puts "Writing the $view_corner view of rau_top"

# Load the routed top with the slice views of that corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without the port drivers
# The top's SDC drives every input, clk among them, and has no switch to leave that out.
# write_timing_model would count the clock driver into every arc, so set_driving_cell is
# made a no-op before the SDC is read.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the view
set view $::env(RESULTS_DIR)/rau_top_$view_corner.lib
write_timing_model -library_name rau_top_$view_corner $view
puts "Wrote $view"

# Write the abstract when asked
if {[info exists ::env(TOP_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_ABSTRACT)
    puts "Wrote $::env(TOP_ABSTRACT)"
}
