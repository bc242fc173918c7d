# Trial: the top's global route with the long-wire repeaters of the up links of slices 2 and
# 3 that lie at the foot of the channel between slices 3 and 4 (x 195 to 225 um, y 279 to
# 305 um) moved up into their own link channel (runs/top-27-present.rst, Overflow trial).
# The repeaters of slice 2's links go to the channel between slices 2 and 3, those of slice
# 3's to the channel between slices 3 and 4, each stacked upward from 10 um above the
# channel's foot in the order of its link buffer's height, and legalized. The trial then
# routes as the route stage's first route does and writes only the congestion report
# TRIAL_REPORT and the slew and setup figures at SS. Run from the flow with
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk WORK_HOME=$PWD/build/flow_top \
#     NUM_CORES=4 TOP_SLICE_VIEWS=hardened run RUN_SCRIPT=$PWD/scripts/trials/top_grt_spread_link_repeaters.tcl \
#     RUN_LOG_NAME_STEM=trial_grt_spread_link_repeaters TRIAL_REPORT=/tmp/congestion_spread.rpt
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] .. .. flow top geometry.tcl]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Each repeater after linkbuf_2_up* and linkbuf_3_up*, with its slice and link buffer height
set owner [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^linkbuf_([23])_up} [$inst getName]  -> slice]} {
        continue
    }
    set link_y [um [lindex [$inst getLocation] 1]]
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
                        && ![dict exists $owner [$load getName]]} {
                        dict set owner [$load getName] [list $slice $link_y]
                        lappend next $load
                    }
                }
            }
        }
        set frontier $next
    }
}

# The link channels, found by the slices' edges: slice 2's links lie east of slice 2, and
# slice 3's east of slice 3
set edges [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_slice([23])$} [$inst getName] -> slice]} {
        set box [$inst getBBox]
        dict set edges $slice [list [um [$box xMax]] [um [$box yMin]]]
    }
}
set channels [dict create]
foreach region [geometry::link_regions] {
    lassign $region left bottom right top
    dict for {slice edge} $edges {
        lassign $edge east bottom_edge
        if {$left >= $east - 1 && $left <= $east + 12 && $bottom <= $bottom_edge + 1 && $top > $bottom_edge} {
            dict set channels $slice $region
        }
    }
}
puts "Link channels: $channels"
foreach slice {2 3} {
    if {![dict exists $channels $slice]} {
        error "no link channel found east of slice $slice"
    }
}

# Move the repeaters in the box, stacked in their channel
set moving [dict create 2 {} 3 {}]
dict for {name info} $owner {
    lassign $info slice link_y
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {[um $x] >= 195 && [um $x] < 225 && [um $y] >= 279 && [um $y] < 305} {
        dict lappend moving $slice [list $link_y $name]
    }
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {slice list} $moving {
    lassign [dict get $channels $slice] left bottom right top
    set x [ord::microns_to_dbu [expr {($left + $right) / 2 - 1.0}]]
    set y [ord::microns_to_dbu [expr {$bottom + 10.0}]]
    set count 0
    foreach item [lsort -real -index 0 $list] {
        set inst [$block findInst [lindex $item 1]]
        $inst setLocation $x $y
        incr count
        # two cells to a row, alternately left and right of the middle
        if {$count % 2 == 0} {
            set x [expr {$x - [ord::microns_to_dbu 2.0]}]
            set y [expr {$y + $site_height}]
        } else {
            set x [expr {$x + [ord::microns_to_dbu 2.0]}]
        }
        if {[um $y] > $top - 1} {
            error "channel east of slice $slice is full"
        }
    }
    puts "Moved $count repeaters of slice $slice's links into its channel, up to y [um $y] um"
}
source [file join [file dirname [info script]] .. .. flow top groute_pre.tcl]
detailed_placement
check_placement
pin_access
global_route -congestion_report_file $::env(TRIAL_REPORT) {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -scenes slow -format end
report_wns -scenes slow
report_tns -scenes slow
