# Procedures shared by the ECO's route sessions (eco_route.tcl) and its clean route
# (eco_clean.tcl)

# Clear the stored pin access of every cell, so that the router computes it afresh.
# New and swapped cells have none, and with the others' still stored the router wrote
# its result and then stopped with signal 11 in dbITerm::setAccessPoint.
proc clear_pin_access {} {
    set block [ord::get_db_block]
    set masters [dict create]
    set last_index -1
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        for {set index 0} {$index <= $last_index} {incr index} {
            $master clearPinAccess $index
        }
    }
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }
    puts "Cleared the pin access of [dict size $masters] masters up to index $last_index"
}

# The detailed router's arguments, as the flow's own route stage gives them
proc flow_route_args {} {
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
        set route_args $::env(DETAILED_ROUTE_ARGS)
    }
    return $route_args
}
