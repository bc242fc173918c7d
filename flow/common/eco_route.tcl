# ECO route session

# Return a checksum of a wire's opcodes and data
proc wire_checksum {wire} {
    set length [$wire length]
    set sum 0
    for {set i 0} {$i < $length} {incr i} {
        set sum [expr {($sum * 31 + [$wire getOpcode $i] * 7 + [$wire getData $i]) % 2147483647}]
    }
    return $length:$sum
}

# Copy a net's wire into a special wire of the same shapes, and make the net special.
# The path iterator skips the router's patches (opcode 14, a rectangle relative to the
# point before it), so those are read from the opcodes.
proc freeze_net {net} {
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    set special_wire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    rename $iterator {}
    rename $path {}
    rename $path_shape {}

    set length [$wire length]
    set x 0
    set y 0
    set layer NULL
    for {set i 0} {$i < $length} {incr i} {
        switch [expr {[$wire getOpcode $i] & 31}] {
            0 {
                set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $i]]
            }
            4 {
                set x [$wire getData $i]
            }
            5 {
                set y [$wire getData $i]
            }
            14 {
                lassign [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                    [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]] x1 y1 x2 y2
                odb::dbSBox_create $special_wire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}] NONE
            }
        }
    }
    $net setSpecial
}

# Route the signal nets that have no wire, with every wired net frozen.
# The router never routes a special net and takes its special wires as fixed shapes,
# so its workers find nothing to rip up, and the first pass takes minutes where the
# whole slice took hours. A frozen net's own wire is detached during the route and
# attached again after, because the router destroyed the wire of every frozen net when
# it wrote its result. The guides are taken off and put back, because the router stops
# with DRT-0218 on a special net that has guides. Note that the router does not hold a
# new wire to the corner spacing rule against frozen shapes, and sign-off found four such
# violations on the slice, so the result needs the routing check.
proc route_alone {route_args} {
    set block [ord::get_db_block]
    set frozen {}
    set unwired {}
    set checksums [dict create]
    set guides [dict create]
    set to_route 0
    set started [clock seconds]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr to_route
            lappend unwired $net
            continue
        }
        set saved {}
        foreach guide [$net getGuides] {
            lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set guides $net $saved
        dict set checksums $net [wire_checksum [$net getWire]]
        $net clearGuides
        freeze_net $net
        lappend frozen [list $net [$net getWire]]
    }
    foreach pair $frozen {
        [lindex $pair 1] detach
    }
    puts "Froze [llength $frozen] wired nets in [expr {[clock seconds] - $started}] s,\
        $to_route signal nets without wires"

    # Route the rest
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    log_cmd global_route -verbose
    set failed [catch {log_cmd detailed_route {*}$route_args} message]

    # Thaw the frozen nets and check their wires
    set started [clock seconds]
    set changed 0
    set rewritten 0
    foreach pair $frozen {
        lassign $pair net wire
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewritten
        }
        $wire attach $net
        $net destroySWires
        $net clearSpecial
        foreach saved [dict get $guides $net] {
            lassign $saved layer via_layer box congested jumper connected
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            if {$jumper} {
                $guide setIsJumper 1
            }
            if {$connected} {
                $guide setIsConnectedToTerm 1
            }
        }
        if {[$net getWire] eq "NULL" || [wire_checksum [$net getWire]] ne [dict get $checksums $net]} {
            puts "Wire of [$net getName] changed while it was frozen"
            incr changed
        }
    }
    puts "Thawed [llength $frozen] nets in [expr {[clock seconds] - $started}] s, $changed wires changed,\
        $rewritten wires that the router wrote for them destroyed"
    if {$failed} {
        error $message
    }
    if {$changed > 0} {
        error "the route changed $changed frozen wires"
    }
    set ::eco_routed_nets {}
    foreach net $unwired {
        if {[$net getWire] ne "NULL"} {
            lappend ::eco_routed_nets $net
        }
    }
    return [llength $frozen]
}

# Rectangles of a net's wire on the routing layers, as {layer x1 y1 x2 y2}: the segments
# from the path iterator, the routing-layer boxes of each via, and the router's patches,
# read from the opcodes as freeze_net reads them.
proc net_rects {net} {
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    set rects {}
    if {$wire eq "NULL"} {
        return $rects
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                        lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] \
                            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } else {
                lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    rename $iterator {}
    rename $path {}
    rename $path_shape {}
    set length [$wire length]
    set x 0
    set y 0
    set layer NULL
    for {set i 0} {$i < $length} {incr i} {
        switch [expr {[$wire getOpcode $i] & 31}] {
            0 {
                set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $i]]
            }
            4 {
                set x [$wire getData $i]
            }
            5 {
                set y [$wire getData $i]
            }
            14 {
                lassign [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                    [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]] x1 y1 x2 y2
                lappend rects [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $rects
}

# Whether the corner (x, y) of a rectangle, facing the direction (sx, sy), is a convex corner
# of the union of a net's rectangles on the layer: no rectangle holds a point just past it
# in the directions (sx, sy), (sx, -sy) and (-sx, sy). Points are taken half a database
# unit away, so coordinates are doubled.
proc convex_corner {rects x y sx sy} {
    set points [list [expr {2 * $x + $sx}] [expr {2 * $y + $sy}] [expr {2 * $x + $sx}] [expr {2 * $y - $sy}] \
        [expr {2 * $x - $sx}] [expr {2 * $y + $sy}]]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        foreach {px py} $points {
            if {$px > 2 * $x1 && $px < 2 * $x2 && $py > 2 * $y1 && $py < 2 * $y2} {
                return 0
            }
        }
    }
    return 1
}

# Whether the point (x, y) is a vertex of the union of a net's rectangles on the layer: of
# the four points half a database unit away on the diagonals, one or three lie inside, or
# two opposite ones.
proc polygon_vertex {rects x y} {
    set inside {}
    foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
        set px [expr {2 * $x + $sx}]
        set py [expr {2 * $y + $sy}]
        set hit 0
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$px > 2 * $x1 && $px < 2 * $x2 && $py > 2 * $y1 && $py < 2 * $y2} {
                set hit 1
                break
            }
        }
        lappend inside $hit
    }
    set count [tcl::mathop::+ {*}$inside]
    return [expr {$count == 1 || $count == 3 || $inside eq {1 0 0 1} || $inside eq {0 1 1 0}}]
}

# Find the wired nets that were frozen during a route and face a routed net corner to
# corner on the same layer closer than the layer's convex corner spacing
# (ECO_CORNER_SPACING, layer and microns in pairs). The router does not hold new wires to
# that rule against frozen shapes. Two rectangles face corner to corner when neither gap
# between them is negative and one is positive (else they overlap or run side by side,
# which the router checks); they are too close when both gaps are under the spacing, one
# facing corner is a convex corner of its net's shapes on the layer, and the other a vertex
# of its net's shapes. Returns a dictionary from each such net to its findings.
proc corner_conflicts {routed} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set spacing [dict create]
    foreach {layer microns} $::env(ECO_CORNER_SPACING) {
        dict set spacing $layer [expr {round($microns * $units)}]
    }
    set bin [expr {$units}]
    array set bins {}
    array set own {}
    set routed_names [dict create]
    foreach net $routed {
        set name [$net getName]
        dict set routed_names $name 1
        foreach rect [net_rects $net] {
            lassign $rect layer x1 y1 x2 y2
            if {![dict exists $spacing $layer]} {
                continue
            }
            lappend own($name,$layer) [list $x1 $y1 $x2 $y2]
            set space [dict get $spacing $layer]
            for {set bx [expr {($x1 - $space) / $bin}]} {$bx <= ($x2 + $space) / $bin} {incr bx} {
                for {set by [expr {($y1 - $space) / $bin}]} {$by <= ($y2 + $space) / $bin} {incr by} {
                    lappend bins($layer,$bx,$by) [list $x1 $y1 $x2 $y2 $name]
                }
            }
        }
    }
    set conflicts [dict create]
    set compared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed_names [$net getName]]} {
            continue
        }
        set rects [net_rects $net]
        array unset mine
        foreach rect $rects {
            lappend mine([lindex $rect 0]) [lrange $rect 1 4]
        }
        foreach rect $rects {
            lassign $rect layer x1 y1 x2 y2
            if {![dict exists $spacing $layer]} {
                continue
            }
            set space [dict get $spacing $layer]
            for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                    if {![info exists bins($layer,$bx,$by)]} {
                        continue
                    }
                    foreach other $bins($layer,$bx,$by) {
                        lassign $other ox1 oy1 ox2 oy2 other_name
                        incr compared
                        set dx [expr {max($ox1 - $x2, $x1 - $ox2)}]
                        set dy [expr {max($oy1 - $y2, $y1 - $oy2)}]
                        if {$dx < 0 || $dy < 0 || ($dx == 0 && $dy == 0) || $dx >= $space || $dy >= $space} {
                            continue
                        }
                        # The facing corners, and the direction from this rectangle to the other
                        set sx [expr {$ox1 >= $x2 ? 1 : -1}]
                        set sy [expr {$oy1 >= $y2 ? 1 : -1}]
                        set cx [expr {$sx > 0 ? $x2 : $x1}]
                        set cy [expr {$sy > 0 ? $y2 : $y1}]
                        set ocx [expr {$sx > 0 ? $ox1 : $ox2}]
                        set ocy [expr {$sy > 0 ? $oy1 : $oy2}]
                        set others $own($other_name,$layer)
                        if {!([convex_corner $mine($layer) $cx $cy $sx $sy]
                                && [polygon_vertex $others $ocx $ocy])
                            && !([convex_corner $others $ocx $ocy [expr {-$sx}] [expr {-$sy}]]
                                && [polygon_vertex $mine($layer) $cx $cy])} {
                            continue
                        }
                        set finding [format "%s: %s and %s, gaps %.3f and %.3f um at %.3f %.3f um" \
                            $layer [$net getName] $other_name [expr {double($dx) / $units}] \
                            [expr {double($dy) / $units}] [expr {double($cx) / $units}] \
                            [expr {double($cy) / $units}]]
                        if {![dict exists $conflicts $net] || $finding ni [dict get $conflicts $net]} {
                            dict lappend conflicts $net $finding
                        }
                    }
                }
            }
        }
    }
    puts "Corner check: [llength $routed] routed nets against the rest, $compared rectangle pairs compared"
    return $conflicts
}

set report [open $::env(REPORTS_DIR)/eco.txt a]
fconfigure $report -buffering line

# Route with the flow's arguments (eco_common.tcl)
set route_args [flow_route_args]
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
file delete -force $drc_report
lappend route_args -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
set route_started [clock seconds]
set wired_before [count_wired $block]

clear_pin_access
set frozen [route_alone $route_args]
set routed $::eco_routed_nets

# Repeat the antenna repair as the flow does
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        route_alone $route_args
        set routed [lsort -unique [concat $routed $::eco_routed_nets]]
        incr antenna_rounds
    }
}

# Route again, with the frozen nets that a new wire faces corner to corner closer than the
# corner spacing, until none is left (ECO_CORNER_ROUNDS rounds at most). Each round routes
# the nets of the round before and the nets that it found, with all others frozen, in a
# session of its own: a second route in the same session stopped with DRT-0218 (guide not
# connected to the design) on each net found, with or without its old guides.
set corner_round [expr {[info exists ::env(ECO_CORNER_ROUND)] ? $::env(ECO_CORNER_ROUND) : 0}]
set conflicts [corner_conflicts $routed]
puts $report "corner check after route [expr {$corner_round + 1}]: [llength $routed] nets routed,\
    [dict size $conflicts] frozen nets closer than the corner spacing"
dict for {net findings} $conflicts {
    foreach finding $findings {
        puts $report "  $finding"
    }
}
set keep_conflicts [expr {[info exists ::env(ECO_CORNER_KEEP)] && $::env(ECO_CORNER_KEEP)}]
if {[dict size $conflicts] > 0 && $corner_round >= $::env(ECO_CORNER_ROUNDS) && $keep_conflicts} {
    # ECO_CORNER_KEEP = 1: the findings above stay in the routed database, and the ECO goes
    # on. Their nets are listed in eco_corner_left.txt, from which the clean route
    # (eco_clean.tcl) starts; without it, sign-off's routing check counts them as corner
    # spacing violations.
    puts $report "corner check: [dict size $conflicts] frozen nets left closer than the corner spacing\
        after [expr {$corner_round + 1}] routes (ECO_CORNER_KEEP), listed above"
    puts "Warning: [dict size $conflicts] frozen nets left closer than the corner spacing (ECO_CORNER_KEEP)"
    set left [open $::env(OBJECTS_DIR)/eco_corner_left.txt w]
    foreach net [dict keys $conflicts] {
        puts $left [$net getName]
    }
    close $left
    set conflicts [dict create]
}
if {[dict size $conflicts] > 0} {
    if {$corner_round >= $::env(ECO_CORNER_ROUNDS)} {
        close $report
        write_db $block_results/eco_failed.odb
        error "[dict size $conflicts] frozen nets stay closer than the corner spacing to a new wire\
            after [expr {$corner_round + 1}] routes (eco_failed.odb)"
    }
    incr corner_round
    set reroute [lsort -unique [concat $routed [dict keys $conflicts]]]
    foreach net $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    puts $report "route [expr {$corner_round + 1}]: [llength $reroute] nets"
    close $report
    write_db $block_results/eco_reroute.odb
    set log $::env(LOG_DIR)/5_4_eco_route_[expr {$corner_round + 1}].log
    puts "Routing [llength $reroute] nets again in a session of its own ($log)"
    exec env ECO_ROUTE=1 ECO_INPUT=eco_reroute.odb ECO_SDC=$::env(ECO_SDC) ECO_STARTED=$::env(ECO_STARTED) \
        ECO_CORNER_ROUND=$corner_round $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        [file join [file dirname [info script]] eco.tcl] >& $log
    exit
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Count the router's violations
if {![file exists $drc_report]} {
    error "the router wrote no violation report ($drc_report)"
}
set route_violations 0
set drc [open $drc_report]
foreach line [split [read $drc] \n] {
    if {[regexp {^\s*violation type:} $line]} {
        incr route_violations
    }
}
close $drc
set wired_after [count_wired $block]
puts "Detailed route violations after the ECO: $route_violations"
puts $report "nets frozen $frozen, nets routed [expr {$wired_after - $wired_before}],\
    route time [expr {[clock seconds] - $route_started}] s"
puts $report "detailed route violations $route_violations"

# Fill the rows again and connect the supplies.
# Every threshold's fill is offered, since a swap to SLVT left a gap that the input's
# own fill masters could not fill (DPL-0050).
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# With ECO_CORNER_KEEP = 1, violations that the frozen route left between a new wire and a
# frozen one go to the clean route as well: their nets join eco_corner_left.txt, and the
# clean route (eco_clean.tcl) routes the whole database again and fails on any violation
# that it leaves. On the slice of run slice-17-repairs the frozen route left four on M2
# (a metal spacing and three end-of-line keep-outs) between a new wire and a frozen one.
set unrouted [expr {![design_is_routed]}]
if {$route_violations > 0 && !$unrouted && $keep_conflicts} {
    set violation_nets {}
    set drc [open $drc_report]
    foreach line [split [read $drc] \n] {
        foreach source [regexp -all -inline {net:[^\s]+} $line] {
            set name [string range $source 4 end]
            if {$name ni $violation_nets} {
                lappend violation_nets $name
            }
        }
    }
    close $drc
    if {$violation_nets eq {}} {
        error "$drc_report lists $route_violations violations but names no net"
    }
    set left [open $::env(OBJECTS_DIR)/eco_corner_left.txt a]
    foreach name $violation_nets {
        puts $left $name
    }
    close $left
    puts $report "detailed route violations left for the clean route (ECO_CORNER_KEEP):\
        $route_violations on the nets [join $violation_nets {, }]"
    puts "Warning: $route_violations detailed route violations left for the clean route (ECO_CORNER_KEEP)"
    set route_violations 0
}

# Keep a failed result apart from the stage's output
if {$route_violations > 0 || $unrouted} {
    close $report
    write_db $block_results/eco_failed.odb
    if {$unrouted} {
        error "the ECO left unrouted nets (eco_failed.odb)"
    }
    error "the ECO left $route_violations detailed route violations ($drc_report, eco_failed.odb)"
}
write_and_time $report
