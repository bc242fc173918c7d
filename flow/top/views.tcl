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

    # Open the notch in every blockage
    # The stock abstract blocks the top's bounding box, which would cover the notch and the
    # host pins on its edges. Each full-height blockage is cut into the L's two legs.
    source [file join [file dirname [info script]] geometry.tcl]
    set lef [open $::env(TOP_ABSTRACT)]
    set text [read $lef]
    close $lef
    set legs 0
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]
            && abs($right - $geometry::die_width) < 0.001 && abs($top - $geometry::die_height) < 0.001} {
            lappend lines [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $left $bottom $right $geometry::corner_y]
            lappend lines [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $left $geometry::corner_y \
                $geometry::corner_x $top]
            incr legs
        } else {
            lappend lines $line
        }
    }
    if {$legs == 0} {
        error "the abstract has no blockage over the whole top to cut at the notch"
    }
    set lef [open $::env(TOP_ABSTRACT) w]
    puts -nonewline $lef [join $lines "\n"]
    close $lef
    puts "Wrote $::env(TOP_ABSTRACT), $legs blockages cut at the notch"
}
