# Trial: the top's global route without the M7 pair in the link channel between slices 3
# and 4 (runs/top-27-present.rst, Overflow trial). It reads the tree's database, removes
# the pair's wires and vias (x 205.8 to 207.2 um), routes as the route stage's first route
# does, and writes only the congestion report TRIAL_REPORT. Run from the flow with
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk WORK_HOME=$PWD/build/flow_top \
#     NUM_CORES=4 TOP_SLICE_VIEWS=hardened run RUN_SCRIPT=$PWD/scripts/trials/top_grt_without_pair.tcl \
#     RUN_LOG_NAME_STEM=trial_grt_without_pair TRIAL_REPORT=/tmp/congestion_without_pair.rpt
# Without TRIAL_DROP_PAIR=0 in the environment the pair is removed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
if {![info exists ::env(TRIAL_DROP_PAIR)] || $::env(TRIAL_DROP_PAIR)} {
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set x0 [ord::dbu_to_microns [$box xMin]]
                set x1 [ord::dbu_to_microns [$box xMax]]
                if {$x0 >= 205.80 && $x1 <= 207.20
                    && ([$box isVia] || [[$box getTechLayer] getName] eq "M7")} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    puts "Removed $removed shapes of the M7 pair at x 205.8 to 207.2 um"
}
source [file join [file dirname [info script]] .. .. flow top groute_pre.tcl]
pin_access
global_route -congestion_report_file $::env(TRIAL_REPORT) {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
