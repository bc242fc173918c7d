# Trial: the top's global route without the long-wire repeaters of the up links of slices
# 2 and 3 (runs/top-27-present.rst, Overflow trial). At the route stage's global route of
# run top-27-present, 291 of these repeaters (wireN, BUFx16f and BUFx12f) lay at the foot of
# the channel between slices 3 and 4 and in the row channel beside it (x 195 to 225 um,
# y 279 to 305 um), where the resizer's repeaters over the slices were pulled to the nearest
# row (column_gather.tcl). The trial reads the tree's database, removes every repeater on
# the path from linkbuf_2_up* and linkbuf_3_up* to the first cell that is not a repeater,
# routes as the route stage's first route does, and writes only the congestion report
# TRIAL_REPORT and the slew figures at SS. Run from the flow with
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk WORK_HOME=$PWD/build/flow_top \
#     NUM_CORES=4 TOP_SLICE_VIEWS=hardened run RUN_SCRIPT=$PWD/scripts/trials/top_grt_without_link_repeaters.tcl \
#     RUN_LOG_NAME_STEM=trial_grt_without_link_repeaters TRIAL_REPORT=/tmp/congestion_without_repeaters.rpt
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

# Follow each up-link buffer's output through the repeaters that the resizer put after it
set repeaters {}
set links 0
foreach inst [$block getInsts] {
    if {![regexp {^linkbuf_[23]_up} [$inst getName]]} {
        continue
    }
    incr links
    set frontier [list $inst]
    while {$frontier ne {}} {
        set next {}
        foreach driver $frontier {
            foreach iterm [$driver getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach sink [[$iterm getNet] getITerms] {
                    set load [$sink getInst]
                    if {$load ne $driver && [regexp {^wire[0-9]+$} [$load getName]]
                        && [lsearch -exact $repeaters [$load getName]] < 0} {
                        lappend repeaters [$load getName]
                        lappend next $load
                    }
                }
            }
        }
        set frontier $next
    }
}
puts "Up-link buffers of slices 2 and 3: $links, repeaters after them: [llength $repeaters]"
set inside 0
foreach name $repeaters {
    lassign [[$block findInst $name] getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$x >= 195 && $x < 225 && $y >= 279 && $y < 305} {
        incr inside
    }
}
puts "Of them at x 195 to 225 um, y 279 to 305 um: $inside"
if {![info exists ::env(TRIAL_KEEP_REPEATERS)] || !$::env(TRIAL_KEEP_REPEATERS)} {
    # Each repeater's loads join its input net, and the repeater and its output net go
    foreach name $repeaters {
        set inst [$block findInst $name]
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"
            || [llength [$output getBTerms]] > 0} {
            error "repeater $name has no plain input and output net"
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "Removed [llength $repeaters] repeaters; cells left: [llength [$block getInsts]]"
}
source [file join [file dirname [info script]] .. .. flow top groute_pre.tcl]
pin_access
global_route -congestion_report_file $::env(TRIAL_REPORT) {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -scenes slow -format end
report_worst_slack -max -scene slow
