# Top global route preparation

# Keep the overflow in every incremental route of the stage
# The stage's first route keeps its overflow (-allow_congestion in GLOBAL_ROUTE_ARGS), but the
# incremental route after the power recovery stopped on it (GRT-0116, top-10-cts), so a
# congested top never reached detailed routing, where the overflow can be seen. The start of
# an incremental route sets the flag too, so it gets it as well.
if {[info commands ::global_route_alone] eq ""} {
    rename ::global_route ::global_route_alone
    proc ::global_route {args} {
        if {("-start_incremental" in $args || "-end_incremental" in $args) && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [::global_route_alone {*}$args]
    }
}

# Keep the overflow through the antenna repair
# repair_antennas sets the router's congestion flag from its own arguments, and a congested
# route without the flag counts as no route at all, so the stage's next parasitics estimate
# stopped with EST-0005 (top-11-place).
if {[info commands ::repair_antennas_alone] eq ""} {
    rename ::repair_antennas ::repair_antennas_alone
    proc ::repair_antennas {args} {
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [::repair_antennas_alone {*}$args]
    }
}

# Pull cells onto the rows before every legalization of this stage
# The repair on the global route's wires can leave buffers over the slices, where there are
# no rows, as the repair after the tree does (cts_pre.tcl).
set ::column_gather [file join [file dirname [info script]] column_gather.tcl]
if {[info commands ::detailed_placement_alone] eq ""} {
    rename ::detailed_placement ::detailed_placement_alone
    proc ::detailed_placement {args} {
        source $::column_gather
        return [::detailed_placement_alone {*}$args]
    }
}

# Go on past a failed buffer insertion in timing repair (repair_retry.tcl)
source [file join [file dirname [info script]] repair_retry.tcl]

# Hold back less wire room on M4 to M7 than the platform's quarter (groute_capacity.tcl)
source [file join [file dirname [info script]] groute_capacity.tcl]
groute_capacity::apply
