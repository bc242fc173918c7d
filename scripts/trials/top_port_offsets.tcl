# Clock arrival of the top's port registers against the mean of all its registers, on a
# database of the top (runs/top-27-present.rst, Port registers at global route). OFFSET_DB
# names the stage (5_1_grt, 5_route); OFFSET_SPEF, when given, is read at every corner,
# else global-route parasitics are estimated. Registers beyond OFFSET_LIMIT ps (35) are
# listed. This is a working measure, not sign-off's clocks check.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OFFSET_DB).odb $::env(OFFSET_DB).sdc
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. .. flow top clock_tree.tcl]
if {[info exists ::env(OFFSET_SPEF)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OFFSET_SPEF)
    }
} else {
    estimate_parasitics -global_routing
}
set limit [expr {[info exists ::env(OFFSET_LIMIT)] ? $::env(OFFSET_LIMIT) : 35}]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set registers [::top_clock::register_arrivals]

# Registers that a data port reaches or that drive an output port
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en test_mode rst_n}} {
        lappend inputs $port
    }
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin ne ""} {
        dict set port_registers [get_full_name $clock_pin] 1
    }
}
set means {}
foreach corner $::env(CORNERS) {
    set times {}
    dict for {pin arrivals} $registers {
        lappend times [dict get $arrivals $corner]
    }
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
puts "port registers [dict size $port_registers] of [dict size $registers], mean arrival $means"
set beyond 0
set worst 0
dict for {pin arrivals} $registers {
    set pin [get_full_name $pin]
    if {![dict exists $port_registers $pin]} {
        continue
    }
    foreach corner $::env(CORNERS) {
        set offset [expr {[dict get $arrivals $corner] - [dict get $means $corner]}]
        set worst [expr {max($worst, abs($offset))}]
        if {abs($offset) > $limit} {
            puts [format "beyond %s ps: %s at %s, %+.1f ps" $limit $pin $corner $offset]
            incr beyond
        }
    }
}
puts [format "port registers beyond %s ps: %d; largest offset %.1f ps" $limit $beyond $worst]
