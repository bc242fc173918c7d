# Clock gate counts

proc is_clock_gate {master} {
    return [string match ICG* [$master getName]]
}

# Return the instance that drives a net, or the empty string for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Follow a clock net back through buffers and inverters to its source
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set name [[$driver getMaster] getName]
        if {![string match BUF* $name] && ![string match INV* $name]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Return {flops gated_flops clock_gates} of a block
proc count_gated_flops {block} {
    set flops 0
    set gated 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_clock_gate $master]} {
            incr gates
            continue
        }
        if {![$master isSequential]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        incr flops
        set source [clock_source [$clock_pin getNet]]
        if {$source ne "" && [is_clock_gate [$source getMaster]]} {
            incr gated
        }
    }
    return [list $flops $gated $gates]
}
