# Top final report preparation

# Read the SPEF at each corner
# The stock final report reads it once, without a corner, which leaves fast-corner hold a few
# ps away from sign-off's.
if {[info commands ::read_spef_once] eq ""} {
    rename ::read_spef ::read_spef_once
    proc ::read_spef {args} {
        if {"-corner" in $args} {
            return [::read_spef_once {*}$args]
        }
        foreach corner $::env(CORNERS) {
            puts "read_spef -corner $corner $args"
            ::read_spef_once -corner $corner {*}$args
        }
    }
}

# Keep the notch's obstructions when the final report clears the routing obstructions
# The L's notch is blocked by obstructions that OpenROAD marks as system created, and
# destroying one of them stops the final report (ODB-1111).
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
    rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
    proc ::odb::dbObstruction_destroy {obstruction} {
        if {[$obstruction isSystemReserved]} {
            return
        }
        ::odb::dbObstruction_destroy_any $obstruction
    }
}
