# Top clock tree preparation

set top_flow [file dirname [info script]]
source [file join $top_flow geometry.tcl]
source [file join $top_flow clock_tree.tcl]
source [file join $top_flow .. common clock_gates.tcl]
source [file join $top_flow repair_retry.tcl]
set block [ord::get_db_block]

# Skip the stock metrics of this stage
# They time every path once more before cts_post.tcl, which reports the stage itself.
set ::env(SKIP_REPORT_METRICS) 1

# Estimate clock wires on M5 upright and on M6 across
# The platform's clock wire estimate is about 51 ohm/um, nearly three times M5's. A slice
# chain's run out to its pin, up to 210 um, lies over slices, where M6 is the top's only
# layer across, so horizontal clock wires take M6's values (12 ohm/um, 0.18 fF/um) from
# the platform's layer table.
::top_clock::set_clock_wire_rc

# Return the centre of a box in dbu
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a buffer at a point, driven from a net, and return its output net.
# The caller moves the loads onto the new net.
proc add_buffer {name master_name input x y {type CLOCK}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType $type
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Find the clock port and the column
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] root_x port_y
set column_low [ord::microns_to_dbu [expr {$geometry::column_left - $geometry::channel / 2 + 1.0}]]
set column_high [ord::microns_to_dbu [expr {$geometry::column_right + $geometry::channel / 2 - 1.0}]]
set column_top [ord::microns_to_dbu [expr {$geometry::leg_height + $geometry::channel / 2 - 2.16}]]
set four_rows [ord::microns_to_dbu 1.08]
set root_y [ord::microns_to_dbu $geometry::core_margin]

# Find each slice's clock gate by the slice clock pin it drives
set slice_gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rau_slice"} {
        continue
    }
    regexp {u_slice(\d+)$} [$inst getName] -> number
    set pin [$inst findITerm clk]
    set gate [net_driver [$pin getNet]]
    if {$gate eq "" || ![is_clock_gate [$gate getMaster]]} {
        error "[$inst getName]/clk is not driven by a clock gate"
    }
    dict set slice_gates $number [list $gate $pin]
}
if {[dict size $slice_gates] != 8} {
    error "found [dict size $slice_gates] slice clock gates, expected 8"
}

# Make the root buffer at the clock pin, driving the slice gates, the register trunk and
# the idle registers' branch
# The root and the slice chains are LVT, because their delay sets the latency of every
# slice pin and with it the balanced latency of every register.
set root_net [add_buffer clkroot BUFx16f_ASAP7_75t_L $port_net $root_x $root_y]
set trunk_net [add_buffer clktrunk BUFx12f_ASAP7_75t_R $root_net $root_x [expr {$root_y + 2 * $four_rows}]]
set gate_pins {}
dict for {number entry} $slice_gates {
    lappend gate_pins [[lindex $entry 0] findITerm CLK]
}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkroot"} {
        continue
    }
    set target [expr {[lsearch $gate_pins $iterm] >= 0 ? $root_net : $trunk_net}]
    $iterm disconnect
    $iterm connect $target
}
puts [format "Clock root at %.3f um, trunk with %d loads" [ord::dbu_to_microns $root_x] \
    [llength [$trunk_net getITerms]]]

# Place the slice gates in a row beside the root
# Each slice clock runs as a chain of buffers through the column to the point of the column
# nearest the slice clock pin, and the last buffer drives the wire out to the pin. The first
# buffer sits beside the gate, so that the weak gate drives no wire. The others are 120 um
# apart. An LVT BUFx16f at SS has about 25 ps of intrinsic delay at the chain's slew and
# 0.34 kohm of drive, so on M5 (19 ohm/um, 0.17 fF/um) a stage costs least per um at about
# 110 to 120 um, where the 60 um chain of RVT buffers took 43 ps a stage (top-11-place).
set chain_pitch [ord::microns_to_dbu 120.0]
set chain_master BUFx16f_ASAP7_75t_L
set gate_y [expr {$root_y + 4 * $four_rows}]

# Keep the chains' buffers apart
# The slice gates and the first buffers of the chains stand one M5 strap pair (10.8 um)
# apart, and a chain buffer that would stand within that distance of another, as the
# last buffers of chains that leave the column at one point do, moves along the row
# towards the root by that distance until it stands alone. Sign-off read a static drop
# of 4.05% on VSS against 1.6% where three BUFx16f stood stacked at the end of the
# column's first rows and eight first buffers stood 2.16 um apart (run top-27-present),
# and 1.97% once the final's buffers were moved so (runs/top-27-present.rst, IR trials).
# The hook is sourced inside a procedure, so the procedure's state is global.
set buffer_spacing [ord::microns_to_dbu 10.8]
# A chain that leaves the column ends half that distance in from the rows' ends, where the
# rails are fed from one side only.
set end_inset [ord::microns_to_dbu 5.4]
set ::chain_spacing $buffer_spacing
set ::chain_root_x $root_x
set ::chain_points {}
proc spaced_x {x y} {
    upvar #0 chain_points points chain_spacing spacing chain_root_x root_x
    set step [expr {$x > $root_x ? -$spacing : $spacing}]
    for {set tries 0} {$tries < 16} {incr tries} {
        set clear 1
        foreach point $points {
            lassign $point other_x other_y
            if {abs($other_x - $x) < $spacing && abs($other_y - $y) < [ord::microns_to_dbu 2.0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend points [list $x $y]
            return $x
        }
        set x [expr {$x + $step}]
    }
    error "no free place for a slice clock buffer near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

dict for {number entry} $slice_gates {
    lassign $entry gate slice_pin
    set gate_x [expr {int($root_x + ($number - 3.5) * $buffer_spacing)}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED

    lassign [box_centre [$slice_pin getBBox]] pin_x pin_y
    set exit_x [expr {min(max($pin_x, $column_low + $end_inset), $column_high - $end_inset)}]
    set exit_y [expr {min(max($pin_y, $gate_y), $column_top)}]
    set rise [expr {abs($exit_y - $gate_y)}]
    set run [expr {abs($exit_x - $gate_x)}]
    set length [expr {$rise + $run}]
    set count [expr {1 + max(1, int(ceil(double($length) / $chain_pitch)))}]

    set net [[$gate findITerm GCLK] getNet]
    $slice_pin disconnect
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * ($step - 1) / ($count - 1)}]
        if {$along <= $rise} {
            set x $gate_x
            set y [expr {$gate_y + ($exit_y > $gate_y ? $along : -$along)}]
        } else {
            set x [expr {$gate_x + ($exit_x > $gate_x ? 1 : -1) * ($along - $rise)}]
            set y $exit_y
        }
        if {$step == 1} {
            set y [expr {$gate_y + $four_rows}]
        }
        set x [spaced_x [expr {int($x)}] [expr {int($y)}]]
        set net [add_buffer clkslice${number}_$step $chain_master $net [expr {int($x)}] [expr {int($y)}]]
    }
    $slice_pin connect $net
    puts [format "Slice %d clock: %d buffers over %.1f um in the column, %.1f um out to the pin" $number $count \
        [ord::dbu_to_microns $length] [ord::dbu_to_microns [expr {abs($pin_x - $exit_x) + abs($pin_y - $exit_y)}]]]
}

# Return the net in front of the buffers that drive a net
# A buffer that is kept from the resizer, such as a link output buffer beside its slice pin
# (link_buffers.tcl), counts as the source.
proc buffer_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Remove buffers left without loads, back along their inputs
proc remove_dead_buffers {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        if {[llength [$net getBTerms]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Give one load of a far net its own chain of repeaters through the column
# The chain enters the column level with the source, runs down the column and across to the
# load, with an LVT BUFx6f every 90 um, which is about the best spacing for signal wires
# here (32 ohm/um, 0.17 fF/um). The first repeater sits where the wire enters the column,
# beside a source in the column, so that the source sees one more input and no more wire.
# Without it the down-link load gates, which also drive the link's clock gates, lost 55 ps.
# A load within 60 um of its source keeps the plain wire.
proc add_repeaters {load column_low column_high column_top} {
    set net [$load getNet]
    set driver_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_pin $iterm
        }
    }
    if {$driver_pin eq ""} {
        return
    }
    lassign [box_centre [$driver_pin getBBox]] source_x source_y
    lassign [box_centre [$load getBBox]] load_x load_y
    set entry_x [expr {min(max($source_x, $column_low), $column_high)}]
    set entry_y [expr {min($source_y, $column_top)}]
    set fall [expr {abs($entry_y - $load_y)}]
    set length [expr {$fall + abs($entry_x - $load_x)}]
    set pitch [ord::microns_to_dbu 90.0]
    set span [expr {abs($source_x - $load_x) + abs($source_y - $load_y)}]
    if {$span < [ord::microns_to_dbu 60.0]} {
        return
    }
    set points {0}
    for {set along $pitch} {$along < $length - [ord::microns_to_dbu 30.0]} {incr along $pitch} {
        lappend points $along
    }
    foreach along $points {
        if {$along <= $fall} {
            set x $entry_x
            set y [expr {$entry_y + ($load_y > $entry_y ? $along : -$along)}]
        } else {
            set x [expr {$entry_x + ($load_x > $entry_x ? 1 : -1) * ($along - $fall)}]
            set y $load_y
        }
        set name wirerepeat_[incr ::repeaters]
        set output [add_buffer $name BUFx6f_ASAP7_75t_L $net [expr {int($x)}] [expr {int($y)}] SIGNAL]
        $load disconnect
        $load connect $output
        set net $output
    }
}
set ::repeaters 0

# Return the logic cells and registers in the fan-in of an input pin, up to registers
proc enable_cone {iterm} {
    set cells {}
    set registers {}
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
        set net [buffer_source [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock] || [lsearch $cells $driver] >= 0 || [lsearch $registers $driver] >= 0} {
            continue
        }
        if {[[$driver getMaster] isSequential]} {
            lappend registers $driver
            continue
        }
        lappend cells $driver
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
    return [list $cells $registers]
}

# Return the logic cells in front of a register's D pin that feed nothing else
# A cell kept from the resizer, such as a link output buffer, stays where it is.
proc private_logic {register moved} {
    set cells {}
    set pending [list [[$register findITerm D] getNet]]
    while {[llength $pending]} {
        set net [buffer_source [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential] || [lsearch $cells $driver] >= 0
                || [$driver isDoNotTouch]} {
            continue
        }
        set own 1
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [lsearch $moved $inst] < 0 && [lsearch $cells $inst] < 0} {
                set own 0
            }
        }
        if {!$own} {
            continue
        }
        lappend cells $driver
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
    return $cells
}

# Move each gate's enable registers and logic beside the gate
# The enable is taken from registers only: the slice's captured idle_req, its wake counter
# and its delayed reset copy. Each moved cell takes its inputs from the source side of the
# placement's buffers, which were laid out for the old place, and buffers left without loads
# are removed. Long inputs get repeaters of their own. Scan inputs keep their nets, and so
# does the scan enable's tree. A register's loads away from the gate get
# a buffer beside it, because the reset copy drove its credit logic through 16 fF at a
# 200 ps slew and missed the gate by 49 ps (top-12-cts).
set idle_registers {}
dict for {number entry} $slice_gates {
    set gate [lindex $entry 0]
    set enable [$gate findITerm ENA]
    lassign [enable_cone $enable] cells registers
    set expected [format {^u_clock_reset/(idle\\\[%1$d\\\]|g_slice\\\[%1$d\\\]\.wake\\\[\d\\\]|g_reset\\\[%1$d\\\]\.slice_copy)\$} $number]
    foreach register $registers {
        if {![regexp $expected [$register getName]]} {
            error "slice $number gate enable is fed by [$register getName], not only by its idle, wake and reset copy registers"
        }
    }
    if {[llength $registers] != 4} {
        error "slice $number gate enable has [llength $registers] registers, expected 4"
    }
    foreach register $registers {
        lappend cells {*}[private_logic $register [concat $cells $registers]]
    }

    lassign [$gate getLocation] gate_x gate_y
    set moved [concat $registers $cells]
    set level 2
    foreach inst $moved {
        $inst setLocation $gate_x [expr {$gate_y + $level * $four_rows / 4}]
        $inst setPlacementStatus PLACED
        incr level
    }
    foreach inst [concat $moved [list $gate]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || \
                [[$iterm getMTerm] getName] in {SI SE}} {
                continue
            }
            set source [buffer_source $net]
            if {$source ne $net} {
                $iterm disconnect
                $iterm connect $source
                remove_dead_buffers $net
            }
            if {[lsearch $moved [net_driver $source]] < 0} {
                add_repeaters $iterm $column_low $column_high $column_top
            }
        }
    }
    foreach register $registers {
        set output [$register findITerm QN]
        set net [$output getNet]
        set far {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [lsearch $moved [$load getInst]] < 0} {
                lappend far $load
            }
        }
        if {[llength $far]} {
            lassign [$register getLocation] x y
            set buffered [add_buffer wirerepeat_[incr ::repeaters] BUFx6f_ASAP7_75t_L $net $x $y SIGNAL]
            foreach load $far {
                $load disconnect
                $load connect $buffered
            }
        }
    }
    foreach register $registers {
        if {[string match u_clock_reset/idle* [$register getName]]} {
            lappend idle_registers $register
        }
    }
    puts [format "Slice %d enable: %s, and %d logic cells, moved beside the gate" $number \
        [join [lsort [lmap register $registers {$register getName}]] " "] [llength $cells]]
}

# Clock the idle_req capture registers from the root
# They sit on a branch of the root net of their own, outside the register tree, which
# cts_post.tcl delays until their input from the slice and their output to the gate have
# equal slack. The wake and reset copy registers stay on the balanced tree, because the
# down-link load logic and the credit logic on their other side run on it.
set enable_net [add_buffer clkenable BUFx4_ASAP7_75t_R $root_net $root_x [expr {$gate_y + 2 * $four_rows}]]
foreach register $idle_registers {
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $enable_net
}
puts "Idle registers on the root branch: [llength $idle_registers], repeaters and buffers for the enable logic: $::repeaters"

# Collect the gated register nets behind the trunk
# The tree builder is given the trunk and these nets alone, so it leaves the slice chains as
# they are drawn here.
set tree_nets [list [$trunk_net getName]]
set pending [list $trunk_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_clock_gate [$inst getMaster]] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
            lappend pending $gated
        }
    }
}
puts "Tree nets: the trunk and [expr {[llength $tree_nets] - 1}] gated nets"

# Pull cells onto the column before every legalization of this stage
# The tree builder leaves some buffers and dummy loads over the slices, where there are no
# rows, and the stage legalizes right after it, with no hook in between.
set ::column_gather [file join $top_flow column_gather.tcl]
if {[info commands ::detailed_placement_alone] eq ""} {
    rename ::detailed_placement ::detailed_placement_alone
    proc ::detailed_placement {args} {
        source $::column_gather
        return [::detailed_placement_alone {*}$args]
    }
}

# Build the tree on these nets alone
# The obstruction-aware mode is turned off. With it, the builder put about 4,000 of its
# buffers and dummy loads at the die's west edge, away from the blockages outside the column
# and far from their sinks, and added buffer levels for the distance.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -no_obstruction_aware \
    -buf_list $::env(CTS_BUF_LIST) -root_buf BUFx12f_ASAP7_75t_R]
