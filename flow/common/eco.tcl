# Post-route timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set started [clock seconds]
set block_results $::env(RESULTS_DIR)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
set input_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "5_route.sdc"}]
set output 5_route.odb
set output_sdc 5_route.sdc

# Check the inputs
foreach file [list $input $input_sdc] {
    if {![file exists $block_results/$file]} {
        error "ECO input $block_results/$file is missing"
    }
}
if {![env_var_exists_and_non_empty CORNERS]} {
    error "the ECO times every corner in CORNERS, which is not set"
}
# The ECO's first session starts with no corner findings left for the clean route
if {![info exists ::env(ECO_ROUTE)] && ![info exists ::env(ECO_CLEAN)] && ![info exists ::env(ECO_SWAPS)]
    && ![info exists ::env(ECO_EXTRACT)]} {
    file delete -force $::env(OBJECTS_DIR)/eco_corner_left.txt
}

# Load the routed database at both corners
load_design $input $input_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Keep the resizer to the flow's cells.
# The flow's stage scripts bar DONT_USE_CELLS, and loading a database does not: the full
# mode's repair_design on run top-27-present took an HB1xp67 hold cell as a long-wire
# repeater on slice 7's down links (940 ps of slew, setup -427.7 ps at SS after the ECO).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Read the cell LEFs that the database lacks.
# The ECO may swap cells to SLVT, whose LEF the stages before it never read.
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        log_cmd read_lef -library $lef
    }
}

# Count the signal nets that have detailed wires
proc count_wired {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
puts "Nets with wires in the input: [count_wired $block]"

# Make the threshold swaps chosen by the threshold ECO below, in a session without the
# resizer, which keeps every wire
if {[info exists ::env(ECO_SWAPS)]} {
    set swap_count 0
    set swapped [dict create]
    set channel [open $::env(ECO_SWAPS)]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line name master_name before_name
        dict set swapped $name $before_name
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
            error "cannot swap $name to $master_name"
        }
        incr swap_count
    }
    close $channel
    puts "Swapped the threshold of $swap_count cells"
}

# Extract the input in a session of its own.
# extract_parasitics rewrites the wires that it reads, and the detailed router
# then stops with DRT-0206 on dozens of untouched nets in the same session.
if {[info exists ::env(ECO_EXTRACT)]} {
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_EXTRACT)
    exit
}

# Annotate every corner from the SPEF files in ECO_SPEF_DIR (CORNER.spef),
# else from the detailed wires
set spef_files {}
foreach corner $::env(CORNERS) {
    if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
        lappend spef_files $corner $::env(ECO_SPEF_DIR)/$corner.spef
    } else {
        lappend spef_files $corner $::env(OBJECTS_DIR)/eco_before.spef
    }
}
if {![env_var_exists_and_non_empty ECO_SPEF_DIR] && ![info exists ::env(ECO_SWAPS)]
    && ![info exists ::env(ECO_ROUTE)] && ![info exists ::env(ECO_CLEAN)]} {
    puts "Extracting $input in a separate session"
    exec env ECO_EXTRACT=$::env(OBJECTS_DIR)/eco_before.spef $::env(OPENROAD_EXE) -exit -no_init \
        -threads $::env(NUM_CORES) [info script] >& $::env(LOG_DIR)/5_4_eco_extract.log
}
# Load the stored guides first, so that the resizer's moves find global routing data.
# Swapping a cell's master without it stops OpenROAD (signal 11 in GlobalRouter::addDirtyNet).
# The SPEF read after it replaces the estimate on every net. The route session reads
# neither, since it extracts its own wires.
if {![info exists ::env(ECO_ROUTE)] && ![info exists ::env(ECO_CLEAN)]} {
    log_cmd estimate_parasitics -global_routing
    foreach {corner spef} $spef_files {
        log_cmd read_spef -corner $corner $spef
    }
    puts "Nets with wires after reading the parasitics: [count_wired $block]"
}

# Move the port budgets onto the routed tree's mean clock arrival, as sign-off does.
# 5_route.sdc keeps the budgets of the tree as it was built, and the routed tree's mean has
# moved since: up_data[179] read +6.9 ps on them and -2.5 ps at sign-off (run slice-13-route).
if {[env_var_exists_and_non_empty CTS_SDC_FILE]} {
    set ::clock_tree_built 1
    log_cmd source $::env(CTS_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Measure setup with scan_en held low and hold with it free, at every corner.
# The figures are a list of check, corner, worst slack (ps), total (ns) and
# failing endpoints.
proc timing_figures {} {
    set scan_enable [get_ports -quiet scan_en]
    set figures {}
    foreach {check side} {setup max hold min} {
        if {$check eq "setup" && $scan_enable ne ""} {
            set_case_analysis 0 $scan_enable
        }
        foreach corner $::env(CORNERS) {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
            lappend figures [list $check $corner $worst [expr {$total / 1000.0}] \
                [failing_endpoints $corner $side]]
        }
        if {$check eq "setup" && $scan_enable ne ""} {
            unset_case_analysis $scan_enable
        }
    }
    return $figures
}

# Count the endpoints with negative slack at one corner
proc failing_endpoints {corner side} {
    sta::redirect_string_begin
    report_check_types -violators -scenes $corner -format end [expr {$side eq "max" ? "-max_delay" : "-min_delay"}]
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {[regexp {\(VIOLATED\)\s*$} $line]} {
            incr count
        }
    }
    return $count
}

# Print the slew figures at SS: register clock pins over ECO_CLOCK_SLEW, and pins over
# their slew limit
proc put_slew_figures {report stage} {
    set limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 60}]
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            incr over
        }
    }
    set line [format "%-6s clock pins over %s ps of slew at SS %d, pins over the slew limit %d" \
        $stage $limit $over [sta::max_slew_violation_count]]
    puts $line
    puts $report $line
}

# The pins over their slew limit at SS, from the slew check's list of violators.
# A line of that list that ends in VIOLATED and does not start with a pin stops the ECO.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {\(VIOLATED\)\s*$} $line]} {
            continue
        }
        regexp {^\s*(\S+)} $line -> name
        if {[get_pins -quiet $name] eq ""} {
            error "slew check line names no pin: $line"
        }
        lappend pins $name
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "the slew check lists [llength $pins] pins and counts [sta::max_slew_violation_count]"
    }
    return $pins
}

# Print the figures to the log and the report
proc put_figures {report stage figures} {
    foreach figure $figures {
        lassign $figure check corner worst total count
        set line [format "%-6s %-5s %-5s worst %8.1f ps, total %8.3f ns, failing endpoints %d" \
            $stage $check $corner $worst $total $count]
        puts $line
        puts $report $line
    }
}

# Write the database and its constraints, then time it on its own wires
proc write_and_time {report} {
    upvar #0 block_results block_results output output input_sdc input_sdc output_sdc output_sdc
    write_db $block_results/$output
    if {$input_sdc ne $output_sdc} {
        file copy -force $block_results/$input_sdc $block_results/$output_sdc
    }
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/eco_after.spef
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/eco_after.spef
    }
    put_figures $report after [timing_figures]
    put_slew_figures $report after
    set started [expr {[info exists ::env(ECO_STARTED)] ? $::env(ECO_STARTED) : $::started}]
    puts $report "time [expr {[clock seconds] - $started}] s"
    close $report
    puts "Wrote $output in [expr {[clock seconds] - $started}] s"
}

# Route the nets that the ECO cleared, in a session of its own
if {[info exists ::env(ECO_ROUTE)]} {
    source [file join [file dirname [info script]] eco_route.tcl]
    exit
}

# Route the whole routed database again with no net frozen, in a session of its own after
# the ECO's, when the ECO's corner check left findings (eco_clean.tcl)
if {[info exists ::env(ECO_CLEAN)]} {
    source [file join [file dirname [info script]] eco_clean.tcl]
    exit
}

# Time the swapped database on the input's wires, and write it.
# A faster cell can break hold on a path that shares it, so every swap in the fan-in of an
# endpoint that misses hold at either corner goes back, its launching flop's included.
if {[info exists ::env(ECO_SWAPS)]} {
    set report [open $::env(REPORTS_DIR)/eco.txt a]
    set restored 0
    for {set round 1} {$round <= 3} {incr round} {
        set endpoints {}
        set launch_cells {}
        foreach corner $::env(CORNERS) {
            foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                lappend endpoints [get_property $path_end endpoint]
                set launch [[get_property $path_end startpoint] instance]
                if {$launch ne "NULL"} {
                    lappend launch_cells $launch
                }
            }
        }
        set count 0
        set cells $launch_cells
        if {$endpoints ne {}} {
            set cells [concat [get_fanin -to $endpoints -flat -only_cells] $launch_cells]
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || $inst eq ""} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $swapped $name]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
                dict unset swapped $name
                incr count
            }
        }
        puts "Hold round $round: [llength $endpoints] endpoints short, $count swaps taken back"
        incr restored $count
        if {$count == 0} {
            break
        }
    }
    puts $report "swaps taken back for hold $restored"
    foreach corner $::env(CORNERS) {
        report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1
    }
    put_figures $report after [timing_figures]
    write_db $block_results/$output
    if {$input_sdc ne $output_sdc} {
        file copy -force $block_results/$input_sdc $block_results/$output_sdc
    }
    puts $report "time [expr {[clock seconds] - $::env(ECO_STARTED)}] s"
    close $report
    puts "Wrote $output"
    exit
}

# Time the routed database
set report [open $::env(REPORTS_DIR)/eco.txt w]
fconfigure $report -buffering line
puts $report "input $input with $input_sdc"
set before [timing_figures]
put_figures $report before $before
put_slew_figures $report before
set failing 0
foreach figure $before {
    incr failing [lindex $figure 4]
}

# Find the nets that the route stage left with violations, so that they are
# routed again as well
set route_nets {}
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $route_report]} {
    set drc [open $route_report]
    foreach line [split [read $drc] \n] {
        foreach source [regexp -all -inline {net:[^\s]+} $line] {
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $route_nets} {
                lappend route_nets $net
            }
        }
    }
    close $drc
}
puts "[llength $route_nets] nets with violations in $route_report"
puts $report "nets with route violations in the input [llength $route_nets]"

# Copy a database that meets timing, has no route violation and, where the steps repair slew,
# no pin over its slew limit unchanged
set eco_steps [expr {[env_var_exists_and_non_empty ECO_STEPS] ? $::env(ECO_STEPS) : "setup slew hold ties clocks"}]
set slew_failing [expr {"slew" in $eco_steps ? [sta::max_slew_violation_count] : 0}]
if {$failing == 0 && $route_nets eq {} && $slew_failing == 0} {
    puts "No timing violation, so $input is copied to $output unchanged"
    puts $report "no timing violation, database copied unchanged"
    close $report
    file copy -force $block_results/$input $block_results/$output
    if {$input_sdc ne $output_sdc} {
        file copy -force $block_results/$input_sdc $block_results/$output_sdc
    }
    exit
}

# Choose the mode. The default, incremental, makes threshold swaps, delay cells, tie folds and
# clock moves without the resizer, and routes the few nets that change. ECO_MODE=threshold
# makes the resizer's threshold swaps alone, again in a session without the resizer, since it
# drops the detailed wires of each net that it touches. ECO_MODE=full keeps the resizer's
# repairs and routes what they touch.
set eco_mode [expr {[env_var_exists_and_non_empty ECO_MODE] ? $::env(ECO_MODE) : "incremental"}]
puts $report "mode $eco_mode"
if {$eco_mode eq "threshold"} {
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    log_cmd global_route -start_incremental
    set scan_enable [get_ports -quiet scan_en]
    if {$scan_enable ne ""} {
        set_case_analysis 0 $scan_enable
    }
    set setup_args {}
    append_env_var setup_args SETUP_SLACK_MARGIN -setup_margin 1
    append_env_var setup_args SETUP_REPAIR_ITERATIONS -max_iterations 1
    log_cmd repair_timing -setup {*}$setup_args -repair_tns 100 -sequence "vt_swap" -skip_pin_swap \
        -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -verbose
    if {$scan_enable ne ""} {
        unset_case_analysis $scan_enable
    }

    # Keep the swaps between twins, and count every other change, which is not made
    set swap_file $::env(OBJECTS_DIR)/eco_swaps.txt
    set channel [open $swap_file w]
    set swap_count 0
    set left_out 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [[$inst getMaster] getName]
        if {![dict exists $masters_before $name]} {
            incr left_out
            continue
        }
        set before [dict get $masters_before $name]
        if {$before eq $now} {
            continue
        }
        regsub {_(R|L|SL)$} $before {} before_base
        regsub {_(R|L|SL)$} $now {} now_base
        if {$before_base eq $now_base} {
            puts $channel [list $name $now $before]
            incr swap_count
        } else {
            incr left_out
        }
    }
    close $channel
    puts "Setup repair chose $swap_count threshold swaps, and $left_out other changes that are left out"
    puts $report "threshold swaps $swap_count, other changes left out $left_out"
    close $report
    exec env ECO_SWAPS=$swap_file ECO_STARTED=$started $::env(OPENROAD_EXE) -exit -no_init \
        -threads $::env(NUM_CORES) [info script] >& $::env(LOG_DIR)/5_4_eco_swap.log
    puts [exec cat $::env(REPORTS_DIR)/eco.txt]
    exit
}

# Note every cell, its connections and wires
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
        if {[$net getWire] ne "NULL"} {
            dict set wired_before [$net getName] 1
        }
    }
}

# Name a master without its threshold flavour.
# ASAP7's RVT, LVT and SLVT twins share their layout but for the implant layers, so a swap
# between them keeps every wire.
proc master_base {name} {
    regsub {_(R|L|SL)$} $name {} base
    return $base
}

# Find the next faster threshold twin of a master, RVT to LVT and LVT to SLVT
proc faster_master {name} {
    if {[regexp {^(.*)_(R|L)$} $name -> base flavour]} {
        set twin [[ord::get_db] findMaster ${base}_[expr {$flavour eq "R" ? "L" : "SL"}]]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    return ""
}


log_cmd global_route -start_incremental
puts "Nets with wires after starting the incremental global route: [count_wired $block]"
set scan_enable [get_ports -quiet scan_en]

# Edits of the design's own (ECO_EDIT_TCL) are made in the full mode alone, after its setup
# repair (below)
set ::eco_edited_cells {}
if {[env_var_exists_and_non_empty ECO_EDIT_TCL] && $eco_mode ne "full"} {
    error "ECO_EDIT_TCL needs ECO_MODE=full, whose route takes changed connections"
}

if {$eco_mode eq "full"} {
    # Repair setup in functional mode by threshold swaps and sizing.
    # A threshold swap keeps every wire. The resizer sizes up a few drivers as well, and
    # those are legalized and rerouted below. Every failing endpoint is worked on.
    if {$scan_enable ne ""} {
        set_case_analysis 0 $scan_enable
    }
    set setup_args {}
    append_env_var setup_args SETUP_SLACK_MARGIN -setup_margin 1
    append_env_var setup_args SETUP_REPAIR_ITERATIONS -max_iterations 1
    log_cmd repair_timing -setup {*}$setup_args -repair_tns 100 -sequence "vt_swap" -skip_pin_swap \
        -skip_buffer_removal -verbose
    if {$scan_enable ne ""} {
        unset_case_analysis $scan_enable
    }
    set swapped 0
    set resized 0
    foreach inst [$block getInsts] {
        set before [lindex [dict get $cells_before [$inst getName]] 0]
        set now [[$inst getMaster] getName]
        if {$before ne $now} {
            if {[master_base $before] eq [master_base $now]} {
                incr swapped
            } else {
                incr resized
            }
        }
    }
    puts "Setup repair swapped the threshold of $swapped cells and resized $resized"

    # Edits of the design's own (ECO_EDIT_TCL), such as a net split, made before the other
    # repairs so that they are timed with them. They use the resizer's commands, such as
    # insert_buffer: a cell moved or connected through odb alone leaves the parasitics
    # estimate inconsistent, and the repair that follows stops (EST-0104). Before the setup
    # repair, insert_buffer stopped OpenROAD (signal 8 in the placer's legalCellPos), which
    # the repair readies. Each script adds the cells that it adds to ::eco_edited_cells.
    if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
        foreach script $::env(ECO_EDIT_TCL) {
            log_cmd source $script
        }
        puts $report "edits [llength $::env(ECO_EDIT_TCL)] scripts, cells added [llength $::eco_edited_cells]"
    }

    # Buffer the scan ports that meet logic directly.
    # The chains are stitched after the flow buffers its ports, so these ports have none.
    set port_buffers 0
    foreach port [get_ports -quiet {scan_in* scan_out*}] {
        set bterm [$block findBTerm [get_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set buffered [expr {[llength [$net getITerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffered 0
            }
        }
        if {$buffered} {
            continue
        }
        set box [$bterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr port_buffers
        log_cmd insert_buffer -net [$net getName] -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] \
            -location [list $x $y] -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
    }
    puts "Buffered $port_buffers scan ports"

    # Repair slew and capacitance
    log_cmd repair_design -verbose

    # Repair hold with scan_en free.
    # A stop at the buffer cap (RSZ-0060) is logged and the ECO goes on with what
    # was inserted, so the routed figures after show what is left.
    # The kit's RVT hold cells are freed for this repair alone, as in the clock tree stage.
    set hold_cells [get_lib_cells -quiet {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
    if {[llength $hold_cells]} {
        unset_dont_use $hold_cells
    }
    set hold_failed [catch {log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
    if {$hold_failed} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "Hold repair stopped at the buffer cap"
    }
} else {
    # Swap cells on failing setup paths to a faster twin, checked on the input's parasitics.
    # Flops and the HB hold cells keep their threshold, since hold repair placed the latter.
    # A swap keeps every pin and wire, so the SPEF stays valid. The resizer is not used,
    # because it times a changed net on its global route instead of the extracted wires and
    # left one endpoint at -0.02 ps after 73 swaps that it had timed to its margin.
    set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 5}]
    if {"setup" in $eco_steps} {
        if {$scan_enable ne ""} {
            set_case_analysis 0 $scan_enable
        }
        set swaps [dict create]
        set stuck {}
        while {[dict size $swaps] < 1000} {
            set target ""
            foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                                  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
                set endpoint [get_full_name [get_property $path_end endpoint]]
                if {$endpoint in $stuck} {
                    continue
                }
                set start_pin [get_full_name [get_property $path_end startpoint]]
                set on_data 0
                set previous ""
                set slowest 0
                foreach point [get_property $path_end points] {
                    set pin [get_property $point pin]
                    set arrival [get_property $point arrival]
                    if {[get_full_name $pin] eq $start_pin} {
                        set on_data 1
                    }
                    if {$on_data && $previous ne "" && [get_property $pin direction] eq "output"} {
                        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                        set twin [faster_master [[$inst getMaster] getName]]
                        set master_name [[$inst getMaster] getName]
                        if {![[$inst getMaster] isSequential] && ![string match HB* $master_name] && $twin ne ""
                            && $arrival - $previous > $slowest} {
                            set slowest [expr {$arrival - $previous}]
                            set target [list $inst $twin]
                        }
                    }
                    set previous $arrival
                }
                if {$target ne ""} {
                    break
                }
                lappend stuck $endpoint
            }
            if {$target eq ""} {
                break
            }
            lassign $target inst twin
            if {![dict exists $swaps [$inst getName]]} {
                dict set swaps [$inst getName] [[$inst getMaster] getName]
            }
            $inst swapMaster $twin
        }
        if {$scan_enable ne ""} {
            unset_case_analysis $scan_enable
        }
        puts "Setup: [dict size $swaps] cells swapped to a faster twin, [llength $stuck] endpoints left short of\
            $setup_margin ps with no cell left to swap"
        puts $report "setup margin $setup_margin ps, threshold swaps [dict size $swaps], endpoints left short [llength $stuck]"
        dict for {name before} $swaps {
            puts $report "  swap $name $before [[[$block findInst $name] getMaster] getName]"
        }
        foreach endpoint $stuck {
            puts $report "  short $endpoint"
        }
        puts "Nets with wires after the swaps: [count_wired $block]"
    }

    # Swap the driver of every pin over its slew limit at SS to its faster threshold twin,
    # which keeps every wire. The setup swaps do not look at slew, and the clean route of run
    # slice-18-rebuild left 13 pins up to 4.9 ps over the 320 ps limit. Clock nets, flops and
    # the HB hold cells are left alone. A swap is taken back when an endpoint in its fan-out
    # then misses hold at any corner, and its pins are listed as left.
    if {"slew" in $eco_steps} {
        set slew_swaps [dict create]
        set slew_left {}
        for {set round 1} {$round <= 4} {incr round} {
            set violators [slew_violators]
            set swapped_now 0
            foreach pin_name $violators {
                set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    if {$pin_name ni $slew_left} {
                        lappend slew_left $pin_name
                    }
                    continue
                }
                set driver ""
                foreach net_iterm [$net getITerms] {
                    if {[$net_iterm isOutputSignal]} {
                        set driver [$net_iterm getInst]
                    }
                }
                set twin ""
                if {$driver ne ""} {
                    set master_name [[$driver getMaster] getName]
                    if {![[$driver getMaster] isSequential] && ![string match HB* $master_name]} {
                        set twin [faster_master $master_name]
                    }
                }
                if {$twin eq ""} {
                    if {$pin_name ni $slew_left} {
                        lappend slew_left $pin_name
                    }
                    continue
                }
                if {![dict exists $slew_swaps [$driver getName]]} {
                    dict set slew_swaps [$driver getName] $master_name
                }
                $driver swapMaster $twin
                incr swapped_now
            }
            puts "Slew round $round: [llength $violators] pins over their limit, $swapped_now drivers swapped"
            if {$swapped_now == 0} {
                break
            }
        }
        set slew_restored 0
        foreach corner $::env(CORNERS) {
            set endpoints {}
            foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                lappend endpoints [get_property $path_end endpoint]
            }
            if {$endpoints eq {}} {
                continue
            }
            foreach cell [get_fanin -to $endpoints -flat -only_cells] {
                set inst [sta::sta_to_db_inst $cell]
                if {$inst ne "NULL" && $inst ne "" && [dict exists $slew_swaps [$inst getName]]} {
                    $inst swapMaster [[ord::get_db] findMaster [dict get $slew_swaps [$inst getName]]]
                    dict unset slew_swaps [$inst getName]
                    incr slew_restored
                }
            }
        }
        set slew_after [slew_violators]
        puts "Slew: [dict size $slew_swaps] drivers swapped to a faster twin, $slew_restored taken back for hold,\
            [llength $slew_after] pins left over their limit"
        puts $report "slew swaps [dict size $slew_swaps], taken back for hold $slew_restored,\
            pins left over the slew limit [llength $slew_after]"
        dict for {name before} $slew_swaps {
            puts $report "  slew swap $name $before [[[$block findInst $name] getMaster] getName]"
        }
        foreach pin_name $slew_after {
            puts $report "  slew left $pin_name"
        }
    }

    # Put a delay cell in front of every endpoint that is short of the hold margin at FF.
    # Scan inputs count, since sign-off times hold with scan_en free. Each cell is the
    # smallest HB cell that gives HOLD_SLACK_MARGIN at FF on the estimate without new wires,
    # and is taken out again if the endpoint then falls short of the setup margin.
    if {"hold" in $eco_steps} {
        set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 6}]
        set hold_cells {}
        foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
            lappend hold_cells [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
        }
        set short_pins {}
        foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                              -group_path_count 1000 -endpoint_path_count 1] {
            set sta_pin [get_property $path_end endpoint]
            lappend short_pins [list [sta::sta_to_db_pin $sta_pin] $sta_pin]
        }
        set delay_count 0
        set hold_left 0
        set delay_lines {}
        foreach pair $short_pins {
            lassign $pair iterm sta_pin
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            incr delay_count
            set delay [odb::dbInst_create $block [lindex $hold_cells 0] eco_hold_$delay_count]
            set delayed_net [odb::dbNet_create $block eco_hold_net_$delay_count]
            $iterm disconnect
            $iterm connect $delayed_net
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $delayed_net
            $delay setLocation {*}[[$iterm getInst] getLocation]
            $delay setPlacementStatus PLACED
            foreach master $hold_cells {
                $delay swapMaster $master
                set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $sta_pin] 0] slack]
                set setup [get_property $sta_pin slack_max]
                if {$hold >= $::env(HOLD_SLACK_MARGIN) || $setup < $setup_margin} {
                    break
                }
            }
            if {$setup < $setup_margin} {
                [$delay findITerm A] disconnect
                [$delay findITerm Y] disconnect
                odb::dbInst_destroy $delay
                $iterm disconnect
                $iterm connect $net
                odb::dbNet_destroy $delayed_net
                incr delay_count -1
                incr hold_left
                puts [format "Hold at %s is left, since a delay cell takes setup to %.1f ps" $pin_name $setup]
                continue
            }
            set line [format "delay cell %s before %s, hold at FF %.1f ps, setup %.1f ps" \
                [[$delay getMaster] getName] $pin_name $hold $setup]
            puts $line
            lappend delay_lines $line
        }
        puts $report "hold margin $hold_margin ps, delay cells $delay_count, endpoints left short $hold_left"
        foreach line $delay_lines {
            puts $report "  $line"
        }
        puts "Nets with wires after the delay cells: [count_wired $block]"
    }

    # Fold the tied inverters and buffers whose output slew at SS exceeds ECO_TIE_SLEW into a
    # tie cell. The tie has no timing arc, so its loads carry no slew, and it keeps them all
    # on one net, since a tie cell of each load's own would change 35 cells and nets more.
    if {"ties" in $eco_steps} {
        source [file join [file dirname [info script]] fold_ties.tcl]
        set tie_slew_limit [expr {[env_var_exists_and_non_empty ECO_TIE_SLEW] ? $::env(ECO_TIE_SLEW) : 320}]
        set slow_ties {}
        foreach inst [tied_cells] {
            set slew [get_property [get_pins [$inst getName]/Y] slew_max]
            if {$slew ne "" && $slew > $tie_slew_limit} {
                set line [format "%s has a tied input and %.1f ps of slew at its output" [$inst getName] $slew]
                puts $line
                puts $report "  $line"
                lappend slow_ties [$inst getName]
            }
        }
        set folded 0
        if {$slow_ties ne {}} {
            set folded [fold_tied_cells $slow_ties]
        }
        puts $report "tied cells [llength [tied_cells]] left, folded $folded over $tie_slew_limit ps of slew"
        puts "Nets with wires after folding: [count_wired $block]"
    }

    # Move every register whose clock slew at SS exceeds ECO_CLOCK_SLEW onto the nearest leaf
    # net below its own net. The tree builder left copy_undo_q on a branch net that drives 13
    # leaf buffers over 90 um, at 88 ps of slew at SS and 70 ps at TT (run slice-13-route).
    # Its clock then arrives one leaf buffer later, which its paths can afford.
    if {"clocks" in $eco_steps} {
        set clock_slew_limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 60}]
        set moved_clocks 0
        foreach pin [get_pins -hierarchical */CLK] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $clock_slew_limit} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set register [$iterm getInst]
            lassign [$register getLocation] x y
            set best ""
            foreach load [[$iterm getNet] getITerms] {
                set buffer [$load getInst]
                if {$buffer eq $register || [$load isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
                    continue
                }
                lassign [$buffer getLocation] buffer_x buffer_y
                set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $buffer
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "Clock of [$register getName] has no leaf buffer below its net"
                continue
            }
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            incr moved_clocks
            set line [format "clock of %s moved from %s at %.1f ps of slew to %s, %.1f um from its buffer" \
                [$register getName] [$old_net getName] $slew \
                [[[$best findITerm Y] getNet] getName] [ord::dbu_to_microns $best_distance]]
            puts $line
            puts $report "  $line"
        }
        puts $report "clock slew limit $clock_slew_limit ps at SS, clock pins moved $moved_clocks"
    }
}

# Route only when cells or connections changed. Threshold swaps alone keep every wire, and
# the database is written as it is.
set reroute [expr {$route_nets ne {} || [llength [$block getInsts]] != [dict size $cells_before]}]
foreach inst [$block getInsts] {
    if {$reroute} {
        break
    }
    set reroute [expr {![dict exists $cells_before [$inst getName]]}]
}
foreach net [$block getNets] {
    if {$reroute} {
        break
    }
    if {![$net isSpecial]} {
        set name [$net getName]
        set reroute [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    }
}
if {$reroute} {
    log_cmd remove_fillers
    puts "Nets with wires after removing the fill: [count_wired $block]"

    # Sort cells into new or resized, threshold swaps and untouched
    set changed_cells {}
    set kept_cells {}
    set swapped_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells_before $name] || $name in $::eco_edited_cells} {
            lappend changed_cells $inst
            continue
        }
        lassign [dict get $cells_before $name] before_master
        if {[master_base $before_master] ne [master_base $master]} {
            lappend changed_cells $inst
            continue
        }
        if {$before_master ne $master} {
            incr swapped_cells
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend kept_cells $inst
        }
    }
    puts "[llength $changed_cells] cells new or resized, $swapped_cells threshold swaps"

    # Legalize the new and resized cells alone.
    # Untouched cells are LOCKED for detailed_placement, which would otherwise move
    # their neighbours and every net on them, and PLACED again after it. Where the
    # gaps left are too small (DPL-0036), the neighbours are freed and legalized
    # again, and the nets of every cell that moved are rerouted below.
    # The new and resized cells get the flow's cell padding, and the rest none, because a few
    # cells of the routed database already break it and stop the placer's check (DPL-0033).
    set_placement_padding -global -left 0 -right 0
    set changed_names {}
    foreach inst $changed_cells {
        lappend changed_names [$inst getName]
    }
    set_placement_padding -instances [get_cells $changed_names] \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    foreach inst $kept_cells {
        $inst setPlacementStatus LOCKED
    }
    set legalized [expr {![catch {log_cmd detailed_placement} message]}]
    foreach inst $kept_cells {
        $inst setPlacementStatus PLACED
    }
    if {!$legalized} {
        if {![string match *DPL-0036* $message]} {
            error $message
        }
        puts "Legalizing with the untouched cells locked failed, so they are freed"
        log_cmd detailed_placement
    }
    check_placement
    puts "Nets with wires after legalization: [count_wired $block]"

    # Find the nets whose pins changed or moved, and those that lost their wires
    set moved_cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [master_base [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before $name]} {
            dict set moved_cells $name 1
            continue
        }
        set before [dict get $cells_before $name]
        if {[lreplace $before 0 0 [master_base [lindex $before 0]]] ne $now} {
            dict set moved_cells $name 1
        }
    }
    set touched_nets {}
    set unwired 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$touched} {
                break
            }
            set touched [dict exists $moved_cells [[$iterm getInst] getName]]
        }
        if {!$touched && [dict exists $wired_before $name] && [$net getWire] eq "NULL"} {
            set touched 1
            incr unwired
        }
        if {$touched || $net in $route_nets} {
            lappend touched_nets $net
        }
    }
    puts "$unwired nets lost their wires during repair"

    # Destroy the wires of those nets so that the router connects them again
    proc destroy_wires {nets} {
        set count 0
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
        return $count
    }
    puts "[dict size $moved_cells] cells new, resized or moved, [llength $touched_nets] nets touched,\
        [destroy_wires $touched_nets] wires destroyed"

    # Write the changed database without the touched nets' wires, and route them in a
    # session of its own (eco_route.tcl). The incremental global route is left unfinished,
    # because it dropped the wires of 80 to 89 untouched nets as well.
    puts $report "cells new or resized [llength $changed_cells], cells moved by legalization\
        [expr {[dict size $moved_cells] - [llength $changed_cells]}], nets rerouted [llength $touched_nets]"
    close $report
    write_db $block_results/eco_unrouted.odb
    puts "Routing in a separate session ($::env(LOG_DIR)/5_4_eco_route.log)"
    exec env ECO_ROUTE=1 ECO_INPUT=eco_unrouted.odb ECO_SDC=$input_sdc ECO_STARTED=$started \
        $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >& $::env(LOG_DIR)/5_4_eco_route.log
    puts [exec cat $::env(REPORTS_DIR)/eco.txt]
    exit
} else {
    puts "Only threshold swaps were made, so every wire is kept and nothing is routed"
    puts $report "cells new or resized 0, nets rerouted 0, no route"
}

write_and_time $report
