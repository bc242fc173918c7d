Top global route: the wiring plan against the router
====================================================

This run is the first of ``rau_top`` to reach a global route. It ran ``make
top-place`` on 3 threads, then the global route step of ``make top-groute``
on the placed database. The slices were the placeholder views at the slice
flow's outline of 84.888 by 274.59 um, and the top RTL synthesized to 58,519
cells (7,657 um2, 14,083 flops, 97.2% of them behind clock gates). Every
figure that depends on the slices rests on the placeholder views and is an
estimate.

.. figure:: top-02-groute.png

   Placement density over the L, with the bump straps on M8 and M9. The top
   logic column lies between slices 1 and 5, and the denser straps run over
   it and across its upper 100 um.

Floorplan
---------

The outline follows the slice. A grid cell is the slice plus a 10 um
channel, rounded up to 95.04 by 285.12 um, so the L lies in a 570.24 um
square with the inner corner at (285.12, 285.12) um and covers 243,880 um2.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - slices 0 to 4 (R0)
     - x 5.076, 100.116, 5.076, 100.116, 195.156 um; y 5.28 or 290.40 um
   * - slices 5 to 7 (MY)
     - x 290.196, 385.236, 480.276 um; y 5.28 um
   * - top logic column
     - x 185.08 to 290.12 um, y 1.08 to 290.12 um, 1,070 rows, 29,712 um2
   * - west notch edge
     - 278 pins (request, snoop, snoop response) on M4 and M6, 1.1 to 110 um above the corner
   * - south notch edge
     - 1,156 pins (response, writeback) on M5 and M7, 1.1 to 110 um east of the corner
   * - south edge
     - ``clk`` at x 237.648 um on M7; 642 ``su_req`` pins west of it and 578 ``su_rsp`` pins east of it, on M3, M5 and M7
   * - south edge, west of the column
     - 83 test and reset pins on M3 and M5, ``rst_n`` nearest the column
   * - bump pins
     - 96 VDD and 85 VSS, on the M9 straps through the bumps inside the L

``check_power_grid`` found every shape of VDD and of VSS connected on the
placed database, and the slices' 1,600 M6 to M7 via arrays of each net all
land on slice straps.

Placement
---------

Global placement ran timing driven at a density of 0.434 and stopped on a
divergence, keeping its best state::

  [WARNING GPL-0999] Revert to iter: 1183 overflow: 0.194 HPWL: 1403922630

Before legalization, 4,071 cells that the resizer had left over the slices
were pulled onto the column, the farthest by 188.5 um, and legalization then
moved no cell more than 9.9 um. The
column holds 67,772 cells of 8,621 um2 and 4,280 taps and end caps of
125 um2, which is 29.4% of its rows. Sign-off's own utilization figure
divides by the bounding box of the L and does not show this.

Global route
------------

The router ran on M2 to M7 with the platform's 0.25 adjustment. Ten rounds
of overflow removal took 19.5 minutes and left overflow on every layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1673874        435883           26.04%             4 /  0 / 2179
  M3             2025046        773074           38.18%             0 /  7 / 656
  M4             1537427        322406           20.97%             7 /  0 / 2189
  M5             1504540        503973           33.50%             0 /  6 / 573
  M6             2579825        376494           14.59%             6 /  0 / 10160
  M7             4036150        138871            3.44%             0 /  5 / 616
  Total         13356862       2550701           19.10%            17 / 18 / 16373
  [INFO GRT-0018] Total wirelength: 1604541 um

.. figure:: top-02-congestion.png

   Overflow markers of the global route (10,679 gcells).

The overflow lies almost wholly outside the column:

.. list-table::
   :header-rows: 1

   * - region
     - share of overflow
     - nets
   * - over slices 5 to 7, mostly the 30 um next to the column and the 60 um below the south notch edge
     - 75.4%
     - ``host_rsp_data``, ``host_wb_data``, down-links of slices 5 to 7
   * - upper leg, in the channel beside the west notch edge and over slice 4
     - 23.8%
     - up- and down-link of slice 4, ``host_req_data``, ``host_rsp_data``
   * - the column itself
     - 0.6%
     -

Wiring table
------------

The table below counts, for each edge of the column, the nets whose route
guides cross it on a layer across the edge, against the tracks on that
layer along the edge. The plan's figures are those of the specification's
wiring table.

.. list-table::
   :header-rows: 1

   * - edge
     - plan
     - global route
   * - west, lower half
     - 466 on M4 (19%), 466 on M6 (27%)
     - 584 on M4 (20%), 339 on M6 (15%), 106 on M2 (3%)
   * - west, upper half
     - 932 on M6 (54%)
     - 173 on M6 (8%), 100 on M4 (3%), 109 on M2 (3%)
   * - north
     - 750 on M7 (65%)
     - 354 on M7 (23%), 548 on M5 (26%), 771 on M3 (28%)
   * - east
     - 466 on M4 (9%), 2,090 on M6 (61%)
     - 1,116 on M4 (19%), 1,382 on M6 (31%), 372 on M2 (5%)
   * - south
     - 1,230 pins on 2,537 sites (48%)
     - 1,221 pins on alternate M3, M5 and M7 tracks, with almost no overflow above them

The edges of the column have room: no edge uses more than 31% of a layer.
Two assumptions of the plan do not hold, though. Of the 946 signal nets of
slices 2 and 3, only 292 come down over slices 0 and 1 into the upper half
of the west edge. Another 484 run east along the channel between the legs
and drop into the top of the column, so 1,673 nets enter from the north
against the plan's 750. Second, the east edge is not loaded evenly. The 1,156 host response and writeback wires leave the south
notch edge within 110 um of the corner and turn west on M6 over the top of
slice 5, where M6 is the only free horizontal layer. They meet the down-links
of slices 6 and 7 there, and M6 overflows over the first 30 um of slice 5
and under the notch. The average use of the east edge (61% in the plan, 31%
measured) hides this. M7 carries 3.4% of its capacity, so the wires could
fan out downward on M7 over slices 5 and 6 before they turn, but the router
did not take that detour.

The next floorplan should spread the south notch pins along the edge or
place them on M7 alone, so that the wires descend before turning, and give
the channel beside the west notch edge more than its 5 um or move slice 4's
link pins lower.

Timing
------

Timing is at SS with 5% derates and 30 ps setup uncertainty, with the
global route's parasitics and ideal clocks. Hold is at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after global route
   * - worst setup slack
     - -310.6 ps
     - -350.2 ps
   * - total negative setup slack
     - -822.1 ns
     - -924.4 ns
   * - worst hold slack
     - -16.9 ps
     - -16.2 ps
   * - slew
     - 461 pins over the limit
     - 986.8 ps at worst, against 320 ps

The worst path runs from the read pointer of the scale-up response queue
through five buffers of fanout 55, which take 670 ps, into a down-link data
register::

  Startpoint: u_su_rx/u_queue/head[1]$_SDFFE_PN0P_
  Endpoint: u_downlink/g_link[1].data[140]$_DFFE_PP_
      55   51.64  176.58  175.80  445.09 ^ u_su_rx/u_head/place27487/Y (BUFx5_ASAP7_75t_R)
                                 -350.16   slack (VIOLATED)

The read multiplexer of a queue as wide as a line has to be restructured in
the RTL, because no placement recovers 350 ps from it. The worst slew is on
an up-link of slice 7, a wire of about 190 um whose repeaters were pulled
into the column. The hold misses are the placeholder's 25 ps hold on scan
inputs of the slices, before any clock tree or hold repair.

Rerun with the current RTL
--------------------------

The top RTL shrank to 41,488 cells while this record was written, so the
whole chain ran again from a stamped ``make top-groute``, which reran every
stage from synthesis because its inputs had changed. The overflow stays
outside the column, in the same two places, and the worst path is again the
read pointer of the scale-up response queue.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - rerun
   * - synthesized cells
     - 58,519
     - 41,488
   * - cells and taps in the column
     - 29.4% of its rows
     - 26.1% of its rows
   * - cells pulled onto the column, largest legalization move
     - 4,071, 9.9 um
     - 3,423, 9.4 um
   * - total overflow, on M6
     - 16,373, 10,160
     - 14,609, 8,351
   * - share of the overflow outside the column
     - 99.4%
     - 99.5%
   * - worst setup slack at SS after global route
     - -350.2 ps
     - -488.9 ps
   * - total negative setup slack
     - -924.4 ns
     - -628.6 ns
   * - worst hold slack at FF
     - -16.2 ps
     - -16.5 ps
   * - slew and capacitance violations
     - not counted
     - 819 and 76

Not checked
-----------

No clock tree was built and no detailed route was run, so there is no DRC
count, and the overflow after ten rounds is an upper bound on what the
router's full fifty would leave. The slice views were placeholders, whose
pins sit all on the east edge, while the slice flow puts clock, reset and
scan on the south edge. The power grid was not analysed for IR drop, and
``signoff run --early`` was not run on the placed top, because the top has
no sign-off configuration yet.
