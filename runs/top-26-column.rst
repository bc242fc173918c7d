Top run 26: a wider column
==========================

This run built the top from synthesis on the views of the signed-off
slice of run slice-16-clean, with the column 32.4 um wider than a slice
cell (commit 8ce0280), on eight threads to the route stage's global route
and twelve for the detailed route::

    make top-place top-cts top-grt TOP_SLICE_VIEWS=hardened TOP_CORES=8
    make top-route TOP_SLICE_VIEWS=hardened TOP_CORES=12

Cause
-----

In run top-25-links the rows of the column reached the channel above
slices 5 to 7 and the notch channel only through an opening about 9 um
wide, between slice 4's southeast corner (304.6, 290.4 um) and slice 5's
northwest corner (314.95, 279.9 um). The host response and writeback
wires, 1,152 of them, run from the port strip along the column's east
edge to their pins on the notch's south edge, and the repair's repeaters
on them sat in the channel's lowest row, so the wires all turned at that
opening. The congestion report of the route stage put 790 of its 1,360
overflow units in the 30 by 40 um round it, on gcells over the slices'
corners with a horizontal capacity of 3 (M6 alone). The nets there were
the strip's BUFx3 drivers at x = 312 um and the channel's repeaters at
y = 281 um.

Fix
---

``geometry.tcl`` makes the column 32.4 um wider, three strap pitches,
and moves slices 5 to 7 east by as much. The opening between the two
corners is then 42 um of rows. The notch corner, the upper leg and the
channels between slices stay as they were, and the die is 651.9 by
570.2 um. The route stage also routes the whole top again from scratch
after its repairs (``groute_post.tcl``), and the detailed route is no
longer bounded to one pass.

Global route
------------

A trial route of the placement (``flow/top/groute.tcl``, ten rounds,
ideal clocks, four threads), against the same trial on the placement of
run top-25-links:

.. list-table::
   :header-rows: 1

   * - trial route of the placement
     - run top-25-links
     - this run
   * - overflow
     - 950
     - 191
   * - the column's northeast corner
     - 683
     - 0
   * - the column's northwest top
     - (not split)
     - 135
   * - worst setup at SS, ideal clocks
     - -87.4 ps
     - -32.9 ps

The global router's own CUGR mode (``global_route -use_cugr``) was tried
on the placement of run top-25-links: 35 seconds, 9,130 nets still with
overflow and -1,071.9 ps, so it is not used.

The tree stage took 20 minutes on eight threads and the route stage 66.
From ``top_cts.txt``, ``top_groute.txt`` and the stage log:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - at global route
   * - worst setup at SS, TNS, failing endpoints
     - -63.9 ps, -1.0 ns, 20
     - -66.3 ps, -1.1 ns, 48
   * - worst hold at FF, failing endpoints
     - -78.1 ps, 3
     - -4.8 ps, 9
   * - slew violations
     - 132
     - 319
   * - slice clock pins at SS
     - 328.5 to 343.2 ps
     - 314.1 to 350.9 ps
   * - slice-facing registers from the slice registers at SS
     - up to -82.3 ps
     - up to -103.2 ps

The overflow was 243 at the stage's first route, 362 after the repairs'
incremental routes and 207 after the fresh route that ends the stage: 157
at the column's northwest top, where slice 4's link comes down the
channel beside slice 3 into the column, 13 over slices 5 to 7 and 37
elsewhere. In run top-25-links the stage ended with 1,360.

The setup misses are input paths that end in logic before their first
register: the window match of ``u_config`` behind ``host_req_data``
(``slot_hit``, -66.3 to -38.7 ps) and the slice hash of ``u_wb_queue``
behind ``host_wb_data`` (``line_slice``, -36.6 ps), then the flit
packer's ``flit_n`` (-15.5 ps). The ``slot_hit`` registers are clocked at
604 ps at SS, 104 ps before the mean register arrival that the port
budgets count from. The slew violations are mostly on the down-link
selects and on repeater chains whose wires the fresh route moved after
the repair had sized them (up to 647 ps at ``wire5737/A``).

.. figure:: top-26-column.png

   The top at the route stage's global route (``make top-picture``).

Detailed route
--------------

The detailed route started at 207 overflow units. The router's first
pass took 22 minutes on twelve threads (34.8 GB at its peak) and left
28,010 violations, against 30,404 after 80 minutes on nine threads at
3,415 overflow units in run top-21-route. The passes then left 5,038,
3,349, 152, 41, 37, 36, 36, 10, 9, 9, 4, 4, 1, 1, 1 and 0 violations,
and the whole route took 77 minutes (37.7 GB at its peak). The antenna
check after it found no net and no pin violation. This is the first top
that the detailed router finished with no violation.
