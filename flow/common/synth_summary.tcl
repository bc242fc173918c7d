# Synthesis summary

source [file join [file dirname [info script]] clock_gates.tcl]

# Count cells by kind
set block [ord::get_db_block]
set cells 0
set macros 0
set area 0.0
set vt_counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr vt_counts $vt
}

# Count flops and those behind a clock gate
lassign [count_gated_flops $block] flops gated gates
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]

# Write the summary
set lines [list \
    [format "cells            %d" $cells] \
    [format "cell area um2    %.1f" $area] \
    [format "macros           %d" $macros] \
    [format "flops            %d" $flops] \
    [format "clock gates      %d" $gates] \
    [format "gated flops      %d (%.1f%%)" $gated $share]]
dict for {vt count} $vt_counts {
    lappend lines [format "cells %-10s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
set report [open $::env(REPORTS_DIR)/synth_summary.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
