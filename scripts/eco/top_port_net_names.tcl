# Port net names on a routed top built before flow/top/port_net_names.tcl was sourced by
# port_buffers.tcl (run top-27-present, whose placement ran port_buffers.tcl as it stood
# before commit 43174d1): the route stage's database ECO_NAMES_ODB is read, its port nets
# are named after their ports, and it is written back.
# The final stage then writes the netlist and parasitics from it. Run with
#   ECO_NAMES_ODB=build/flow_top/results/asap7/rau_top/base/5_route.odb \
#     openroad -exit -no_init scripts/eco/top_port_net_names.tcl
# Not part of the flow or CI: a top built from the placement on gets the names there.
read_db $::env(ECO_NAMES_ODB)
source [file join [file dirname [info script]] .. .. flow top port_net_names.tcl]
if {[llength $renamed] == 0} {
    error "no port net was renamed in $::env(ECO_NAMES_ODB)"
}
write_db $::env(ECO_NAMES_ODB)
