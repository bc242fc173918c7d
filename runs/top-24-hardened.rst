Top run 24: the top on the rebuilt slice's views to the route stage's global route
================================================================================

This run built the top from synthesis on the hand-off views of the slice
of run slice-15-rebuild (its abstract and its Liberty views, each corner
written in a session of its own), with the changes of run
top-23-capacity (slice 3 mirrored, a tenth of M4 to M7 held back at
global route, resistance-aware layer assignment), from the top's files of commit
dc8cda2, on seven threads::

    make top-cts TOP_SLICE_VIEWS=hardened TOP_CORES=7
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk \
        WORK_HOME=$PWD/build/flow_top NUM_CORES=7 do-grt

Run top-18-cts and top-19-groute were the last on a routed slice's views,
before the three changes.

After the tree
--------------

The tree stage took 23 minutes (``4_1_cts``, 1,394 s) and inserted
10,215 hold buffers. From ``top_cts.txt``::

    setup  slow  worst   -698.3 ps, total     -11.1 ns
    hold   fast  worst    -55.8 ps, total      -0.1 ns
    failing endpoints: setup 109, hold 2
    slow  slice clock pins 327.0 329.6 331.8 364.3 318.5 327.5 323.6 332.2 ps, spread 45.8 ps
    slow  slice registers at 687.3 ps (insertion 355.5 ps); slice-facing registers up to -26.5 ps from them
    fast  slice clock pins 224.9 209.9 231.2 223.6 199.5 208.2 222.6 225.7 ps, spread 31.7 ps
    fast  slice registers at 446.2 ps (insertion 228.0 ps); slice-facing registers up to -57.5 ps from them

As in run top-18-cts (-712.9 ps, -196.2 ps), the worst endpoints are
slice 7's ``scan_out[39:37]`` against their 500 ps outside budget
(-698.3 to -669.0 ps) and then slice 7's up-link captures in the
response merge and the flit packer (-198.9 ps at
``u_rsp_merge/g_buffer[7].beat[222]``).

Global route
------------

The route stage's global route took 31 minutes (``5_1_grt``, 1,858 s),
22 of them in the router. From ``top_groute.txt`` and the stage log::

    setup  slow  worst   -407.9 ps, total     -11.1 ns
    hold   fast  worst    -13.7 ps, total      -0.0 ns
    failing endpoints: setup 334, hold 5
    slew violations 975, capacitance violations 0
    slow  slice clock pins 311.1 310.8 340.3 349.7 300.3 310.1 311.7 343.3 ps, spread 49.3 ps
    fast  slice clock pins 212.1 195.5 241.9 210.8 184.3 194.9 212.3 235.6 ps, spread 57.6 ps
    M2 68, M3 93, M4 115, M5 131, M6 682, M7 113: total overflow 1,202
    (northeast corner 775, northwest top 196, over slices 5 to 7 57, elsewhere 174)

.. list-table::
   :header-rows: 1

   * - figure, route stage's global route, routed slice's views
     - run top-19-groute
     - this run
   * - overflow
     - 3,415
     - 1,202
   * - worst setup at SS, TNS, failing endpoints
     - -1,216.7 ps, -71.5 ns, 1,089
     - -407.9 ps, -11.1 ns, 334
   * - slice 7's up-link captures and their gates
     - -612.2 ps
     - -193.9 ps (flit packer gate enable)
   * - worst hold at FF, failing endpoints
     - -108.0 ps, 389
     - -13.7 ps, 5
   * - slice clock pins at SS
     - 339.1 to 508.5 ps
     - 300.3 to 349.7 ps
   * - slew violations
     - 1,188
     - 975

The three worst endpoints are slice 7's ``scan_out[39:37]`` against their
500 ps outside budget (-407.9 to -348.9 ps, pending top_scan_port_setup),
then the up-link capture clock gates of the flit packer, the scale-up
receive queue and the response merge (-193.9 to -171.1 ps). The
northeast corner's two 5 um squares hold 262 and 118 + 184 units, as on
placeholder views (run top-23-capacity).

.. figure:: top-24-hardened.png

   The top at its route stage's global route (``make top-picture``):
   the column's cells, the port buffers and repeaters in the notch
   channels, and the slices as outlines.

What it tells
-------------

- The three changes of run top-23-capacity carry over to the routed
  slice's views: overflow down by two thirds, hold at FF nearly met, the
  slice clock pins within 49.3 ps at SS at global route.
- The top still misses setup by 194 ps at slice 7's up-link gates and by
  408 ps at its scan outputs, and keeps 1,202 overflow units, two thirds
  of them at the column's northeast corner. Detailed routing was not
  started on it.

Not run
-------

Detailed routing, the final stage, GDS, and every check of ``signoff
run`` on the top.
