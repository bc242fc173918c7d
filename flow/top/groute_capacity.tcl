# Global route capacity of the top

# The platform takes a quarter of every layer's tracks off the global router's capacity, so
# that the detailed router keeps room for pin access beside the cells. The top has cells only
# in its rows (the column and the two notch channels). Over the slices it routes on M6 and M7
# alone, with the slices' straps and its own already taken off as obstructions, and the
# channels between the slices hold only wires. 2,480 of the 2,746 overflow units of the
# route stage's global route in run top-22-trials lay outside the rows, at the seam between
# the column and the upper leg, so the quarter held back there was wire room.
#
# A region adjustment on the rows alone would keep the quarter where the cells are, but the
# installed router took the region adjustments as added capacity (run top-23-capacity: the
# derated M2 read 62.0 million tracks against 2.9 million), so the margin is set by layer:
# M2 and M3, which carry the cells' pin access, keep the platform's quarter, and M4 to M7,
# which the slices' link wires and the host wires use across the top, keep a tenth.

namespace eval ::groute_capacity {
    variable margins {M2 0.25 M3 0.25 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
}

proc ::groute_capacity::apply {} {
    variable margins
    dict for {layer margin} $margins {
        set_global_routing_layer_adjustment $layer $margin
    }
    puts "Global route capacity held back by layer: $margins"
}
