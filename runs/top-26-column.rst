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

ECO and final
-------------

``make top-eco`` (commit 8d38cb9) read the routed top with its own
extraction: setup at SS -124.6 ps at 97 endpoints (TNS -2.7 ns), hold at
FF -50.8 ps at 20, 611 pins over the slew limit. The resizer swapped 73
cells to a faster threshold and left setup at -123.8 ps on ``slot_hit``,
inserted 174 buffers for 464 slew violations and 24 hold buffers, and
left hold at ``u_slice5/scan_in[1]`` at -10.2 ps. Its frozen route of the
1,137 touched nets went from 5,310 violations to 10 and stayed there for
eight passes, so the ECO was stopped and the final stage was run on the
route stage's database instead::

    make -C $FLOW_HOME ... ASAP7_USE_VT="RVT LVT SLVT" PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-finish do-gds

The final report first stopped on destroying the notch's system-created
obstructions (ODB-1111, fixed in ``final_pre.tcl``), then on its drop
analysis: ``Check connectivity failed on VDD`` (PSM-0069). The rails, the
M5 strap and the M6 straps of the link channel between slices 3 and 4
(x 202.3 to 210.7 um, y 290.2 to 398.2 um) are connected to nothing,
because the core M7 pair nearest it overlaps slice 4's halo and is cut
away. About 200 cells there, link buffers among them, have no supply.
The run above therefore skips the flow's own drop analysis. ``pdn.tcl``
now adds an M7 pair in such a channel; a floorplan with it
(``check_power_grid``) lists only the unplaced cells at the origin, and
the routed top does not have it yet.

From ``top_final.txt``: setup at SS -111.5 ps, 92 endpoints, TNS -2.3
ns; hold at FF -50.8 ps, 40 endpoints; 611 slew violations.

The setup miss is an RTL structure: the window match computes
``slot_hit`` from ``host_req_data`` in the arrival cycle, through about
ten gates behind a 350 ps budget, and its registers are clocked 104 ps
before the mean arrival that the budget counts from, while paths from
``slot_hit`` back to itself miss by 30.6 ps, so neither skew nor
threshold swaps close it.

Sign-off, partial
-----------------

``signoff run signoff/rau_top.toml -j 6 --record --out build/signoff/top-26``
on this final had judged these groups when this record was written (drc and levels
were still running at 15:44, so there is no verdict):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, size, placement, crossings, design, equiv, coverage, rtl,
       bench, parasitics, corners, macros, power, gatesim, routing
     - pass
   * - structure
     - fail: host_snprsp_data[15:12] constant and 78 inputs unread
       (reserved fields), not listed under ``[[allow]]``
   * - grid
     - fail: 2,784 supply pins on no net, the 1,392 link buffers, which
       ``global_connect`` skipped as do-not-touch (ODB-0383); 1,811 pins
       cut off in the link channel between slices 3 and 4
   * - lvs
     - fail: ``rau_slice`` is empty in the top's GDS
   * - electrical
     - fail: 611 pins over the slew limit at SS, up to 635 ps; 34 scan
       ports meet logic with no buffer
   * - slack
     - fail: setup -124.7 ps at SS (97 endpoints, ``slot_hit``); hold
       -11.3 ps at SS from ``host_req_data[17]``, -50.8 ps at FF from the
       flit packer's ``first_credit[6]`` to slice 6's ``up_credit[2]``
   * - ir
     - error: the link buffers' current cannot be counted
   * - exceptions, constrained, sdc, mutants (judged by 15:44)
     - pass
   * - clocks
     - fail: port skew at SS 62.7 ps against 50 ps at
       ``u_rsp_merge/host_rsp_valid`` (clocked at 586.3 ps, mean 649.0 ps),
       one of 5,394 port registers

``link_buffers.tcl`` now ties each buffer's supplies before marking it,
and the top's settings merge the slice's GDS (both after this run, not
yet built).

Not run or not judged
---------------------

The full sign-off run had not ended when this record was written.
The hand-off views (``make top-handoff``) and the project's own checks
were not run on this top.
