# Port net names
#
# Each port's net carries the port's name. port_buffers.tcl puts a buffered port on a new net
# (port_net_*) and leaves the port's name on the net behind the buffer; a netlist written from
# such a database declares that inner net under the port's name, which Verilog joins to the
# port. Sign-off's structure check on the final top of run top-27-present found so 32 loops
# through scan_out[39:8], the buffers of scan_en and test_mode with their input on no net,
# and 34 nets with two drivers. For each port on a net of another name, while a net of the
# port's name lies elsewhere, this renames that net to port_inner_NAME and the port's net to
# the port's name. Connections and wires are kept. Sourced at the end of port_buffers.tcl,
# and by scripts/eco/top_port_net_names.tcl on a database built before it was.
set block [ord::get_db_block]
set renamed {}
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    set name [$bterm getName]
    if {$port_net eq "NULL" || [$port_net getName] eq $name} {
        continue
    }
    set inner [$block findNet $name]
    if {$inner eq "NULL"} {
        continue
    }
    if {[llength [$inner getBTerms]] > 0} {
        error "net $name holds a port and port $name lies on net [$port_net getName]"
    }
    set inner_name port_inner_[string map {[ _ ] _} $name]
    if {[$block findNet $inner_name] ne "NULL" || ![$inner rename $inner_name]} {
        error "cannot rename net $name to $inner_name"
    }
    if {![$port_net rename $name]} {
        error "cannot rename net [$port_net getName] to $name"
    }
    lappend renamed $name
}
puts "Port nets renamed to their ports' names: [llength $renamed] ([join $renamed {, }])"
