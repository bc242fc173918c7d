Top run 22: trial routes on a rebuilt top, the slice clock wire rule, the corner's nets
=====================================================================================

The build of the top went with its machine after run top-21-route, and
the slice's hand-off views with it, so this run rebuilt the top from an
empty build on the placeholder slice views, from the committed files of
commit 32b5fce::

    make top-cts TOP_CORES=6

and then ran trial global routes on its placement and its tree, to judge
changes without the hour of the route stage each: more rounds of
overflow removal, the spacing rule for the slice clock wires on M2 to M4
alone, and four placement and floorplan changes at the column's top
corners. Every
figure rests on the placeholder views and is an estimate; the figures of
runs top-18-cts and top-19-groute rest on the routed slice's views and
compare only in kind.

Rebuild
-------

Synthesis gave the same 45,961 cells as in runs top-16-cts and
top-18-cts. Synthesis through the tree took 45 minutes on six threads,
21 of them in the tree stage, whose hold repair inserted 7,832 buffers.
From ``top_cts.txt``::

    setup  slow  worst   -139.2 ps, total      -2.9 ns
    hold   fast  worst    -46.5 ps, total      -0.6 ns
    failing endpoints: setup 53, hold 19
    slow  slice clock pins 279.4 304.2 284.5 267.4 263.5 301.3 278.2 298.0 ps, spread 40.8 ps
    fast  slice clock pins 180.4 189.2 187.1 173.9 170.9 187.0 178.8 175.2 ps, spread 18.3 ps
    slow  slice registers at 660.5 ps (insertion 376.0 ps); slice-facing registers up to +64.6 ps from them
    fast  slice registers at 402.3 ps (insertion 222.0 ps); slice-facing registers up to -44.4 ps from them

The worst setup endpoints are slice 2's ``scan_in`` pins (-139.2 ps),
then three clock gate enables in the scale-up receive queue (-129.0 ps)
and slice 2's scan outputs against their 500 ps outside budget
(-102.3 ps). Run top-16-cts, the last tree on placeholder views, read
-176.7 ps at the west notch inputs, which have had rows for their
repeaters since run top-18-cts.

Trial routes of the placement
-----------------------------

``flow/top/groute.tcl`` routed ``3_place.odb`` with ideal clocks on
three or four threads, each trial of this placement in a flow variant of
its own (``FLOW_VARIANT``), so that the reports did not overwrite each
other::

    TRIAL_ROUTE_ROUNDS=10 make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk \
        WORK_HOME=$PWD/build/flow_top FLOW_VARIANT=tB NUM_CORES=3 \
        run RUN_SCRIPT=$PWD/flow/top/groute.tcl RUN_LOG_NAME_STEM=groute10

``flow/top/congestion_regions.py`` sums each congestion report by region and by the nets that its gcells
name (the regions are given in the script), and with ``--map`` prints
the overflow of a box by 5 um square; it stops with an error on a report
entry it cannot read, as it did on a malformed report
(``1 entries, 0 parsed``). The floorplan changes were built in worktrees
of their own with ``make top-place TOP_CORES=6`` and are not in the flow.

.. list-table::
   :header-rows: 1

   * - trial of the placement
     - rounds, time
     - overflow (router's table)
     - northeast corner, northwest top (report)
     - worst setup, TNS (ideal clocks)
     - wire length
   * - first route
     - 0, under a minute
     - 36,495 (22,402 on M6)
     - 979, 3,072 (13,125 over slices 5 to 7)
     - -152.2 ps, -2.8 ns
     - 1,939,114 um
   * - tB, the flow's rounds
     - 10, 21 minutes
     - 2,424
     - 1,515, 828
     - -450.1 ps (``scan_out[19]``), -6.6 ns
     - 2,108,812 um
   * - tA, more rounds
     - 25, 118 minutes
     - 1,621
     - 741, 260 (504 elsewhere)
     - -1,139.0 ps (slice 7's up-link capture), -147.3 ns
     - 2,311,028 um
   * - response and writeback registers alternating in the strip
     - 10, 19 minutes
     - 2,354
     - 1,503, 781
     - -374.6 ps, -6.3 ns
     - 2,156,783 um
   * - notch channels widened (48 sites, 54 rows)
     - 10, 19 minutes
     - 2,524
     - 1,457, 845
     - -204.9 ps, -7.8 ns
     - 2,162,794 um
   * - a street: no rows in the column's top 6.48 um
     - 10, 18 minutes
     - 2,542
     - 1,325, 799
     - -387.6 ps, -5.4 ns
     - 2,120,104 um
   * - a street of 12.96 um
     - 10, 18 minutes
     - 2,300
     - 1,266, 781
     - -483.3 ps, -6.6 ns
     - 2,115,057 um

.. figure:: top-22-trial-congestion.png

   Overflow markers of trial tB, the flow's ten rounds on the rebuilt
   placement.

The report's sums count each overflowing gcell once and the router's
table counts it by layer, so the two agree only after the rounds (tB:
2,424 both).

More rounds take the overflow down by a third, but the router buys it
with detours: the wire length grows by 9.6%, slice 7's up-link wires to
the flit packer and the response merge read -1,139.0 ps, slew
violations double (743 to 1,511) and 167 capacitance violations appear,
and each late round takes seven minutes. The flow keeps its ten rounds.

Alternating the response and writeback registers bit by bit in the strip
(``link_band.tcl``) moved the response merge's cluster from the corner
(895 cells in the corner box, x 280 to 320 um and y 240 to 330 um) to
120 to 170 um up the column (147 left in the box), but the writeback
queue's logic took its place (642 cells), 468 of the 576 ``host_rsp``
output buffers stayed in the box, and the overflow did not move.
Widening both notch channels, the one beside slice 4 from 24 to 48 sites
and the one above slices 5 to 7 from 36 to 54 rows (``geometry.tcl``),
moved the inner corner to (330.5, 343.4) um and left the overflow where
it was. Neither change was kept.

Clock wires to the slices
-------------------------

``flow/top/clock_wire_trial.tcl`` routed the tree database once more
with a spacing rule on the eight slice clock wires (``CLOCK_WIRE_RULE``)
and read the slice clock pins at the global route's parasitics::

    CLOCK_WIRE_RULE="M2:M4 2.0" TRIAL_TAG=T3 TRIAL_ROUTE_ROUNDS=10 TRIAL_PIN_ACCESS=1 \
        make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk \
        WORK_HOME=$PWD/build/flow_top NUM_CORES=4 \
        run RUN_SCRIPT=$PWD/flow/top/clock_wire_trial.tcl RUN_LOG_NAME_STEM=wire_T3

In run top-20-groute a rule on M2 to M5 stopped the route stage with GRT-0229 at
a slice clock pin, and the rule here leaves M5 to the pin access.

.. list-table::
   :header-rows: 1

   * - trial
     - rule
     - pin access, rounds
     - slice clock pins at SS, spread
     - at FF, spread
     - overflow
   * - after the tree
     - none
     - none
     - 263.5 to 304.2 ps, 40.8 ps
     - 170.9 to 189.2 ps, 18.3 ps
     - none
   * - T1
     - none
     - no, 0
     - 267.4 to 418.2 ps, 150.8 ps
     - 174.9 to 293.0 ps, 118.1 ps
     - not read
   * - T2
     - 2 um on M2 to M4
     - no, 0
     - 270.1 to 321.5 ps, 51.4 ps
     - 176.5 to 203.2 ps, 26.7 ps
     - 38,999 before rounds
   * - T5
     - none
     - yes, 10
     - 285.4 to 418.5 ps, 133.1 ps
     - 187.9 to 293.3 ps, 105.4 ps
     - 2,434
   * - T3
     - 2 um on M2 to M4
     - yes, 10
     - stopped, no figure
     - stopped
     - stopped

At a first route the rule brings every pin within 17.3 ps of the tree's
estimate at SS, against up to 120.2 ps without it (slice 7). With
rounds the router does not keep it. After its ten rounds trial T3 printed::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkslice7_2_net
    [INFO GRT-0102] Start extra iteration 1/10
    ...
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkslice2_4_net
    [INFO GRT-0102] Start extra iteration 1/10

The router drops the rule from one net at a time while overflow remains
and runs its ten rounds again each time, so with the overflow of this
top the rule can hold on none of the wires and the route's time grows by
half an hour for each net it gives up. T3 was stopped after about an
hour, in its third set of rounds. No error of the kind of GRT-0229
appeared. The rule therefore stays out of the flow until the overflow is
gone.

Where the corners overflow
--------------------------

Overflow of trial tB summed over 5 um squares around the column's
northeast corner, by the lower left corner of each square in um
(``5_1_groute_congestion.rpt``)::

              295  300  305  310  315  320
      300       1   40    0    0    0    0
      295       4  101    0    0    0    0
      290      28  417   45    0    0    0
      285       0   81   29    0    4    0
      280       0    0    4   60   38    0
      275       0    0    0  164  340   28
      270       0    0    0   19   79    4
      265       0    0    0    4   21    3

The northeast corner's overflow lies in two spots, and both stayed in
place with the notch channels widened:

- A, at x 300 to 305 um and y 285 to 300 um, where the column's top meets
  slice 4's southeast corner. Slice 4 covers the column's top but for the
  10 um channel on each side of it, so every wire that comes down from the
  west notch edge drops into the column there on M3 and M5, or over the
  slice's corner on M7. The internal nets named there are the host
  request and snoop input chains, from their repeaters in the notch
  channel (x 306 um, y 300 to 450 um) to the request queue's registers
  in the column's top rows (x 250 to 285 um);
- B, at x 310 to 320 um and y 270 to 285 um, the column's east edge at
  slice 5's northwest corner, where the channel above slices 5 to 7
  begins. Over slice 5 the top has only M6 across and M7 up and down.
  The nets named there are the ``host_rsp_data`` wires from their output
  buffers, all 576 of which stand in the corner beside the strip's top
  registers, and the ``host_wb_data`` input chains, whose repeaters the
  placement pulled off slice 5 onto the channel's lowest row, so that the
  net from there to the next repeater at the column's east edge beside
  its register runs along that row and turns down the column's edge::

    host_wb_data[300] -> wire16134 (BUFx16f) 440.3,281.3 -> place42939 (BUFx3) 411.2,281.3
                      -> place42938 (BUFx3) 313.5,208.2 -> u_host_rx/u_wb_queue/g_slot[0].data[288] 296.7,166.1

The northwest top's overflow lies in the same kind of opening, the 10 um
channel between slices 3 and 4 (x 201.3 to 211.7 um) over the column's
west edge, where the link pins of both slices face each other in their
lowest 100 um; its gcells name the up-links of slices 4 and 3 and the
column's own nets.

So both top corners of the column are the two openings beside slice 4,
which lies over the column's top with only a channel's half on each
side. The last two trials of the placement took that up: rows left out over the column's whole width at its top,
6.48 and 12.96 um high (``column_street`` in ``geometry.tcl``, with a
hard blockage there for global placement in ``column.tcl``), so that the
wires from the two openings could spread along the column before they
drop to their cells. The northeast corner lost 13% and 16% of its
overflow and the northwest top 4% and 6%, no more than the spread of
the trials above. Read again by 5 um square, the northwest top's
overflow lies at 290 to 300 um up, across the 10 um channel and the
slices' lowest corners (224 of it in the square at x 210 um, y 290 um
with the wider street, against 253 without), not in the column's top
rows, so the street does not reach it. It sits where the link pins of
slices 3 and 4 begin at the slices' lowest corner, and hot spot A where
slice 4's southeast corner meets the column. Neither street was kept.

Route stage global route
------------------------

At the end the route stage's own global route ran on the tree database,
with pin access, ten rounds, power recovery and antenna repair, and no
detailed route::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk \
        WORK_HOME=$PWD/build/flow_top NUM_CORES=8 do-grt

It took 28 minutes on eight threads, 20 of them in the router, and kept
2,434 overflow, the figure of trial T5 on the same database and settings
(northeast corner 1,537, northwest top 840 by the report's sums). From
``top_groute.txt``::

    setup  slow  worst   -261.4 ps, total     -41.6 ns
    hold   fast  worst    -51.6 ps, total      -4.1 ns
    failing endpoints: setup 1142, hold 525
    slew violations 805, capacitance violations 1
    slow  slice clock pins 327.7 331.1 338.0 285.4 312.9 300.9 308.8 418.5 ps, spread 133.1 ps
    fast  slice clock pins 226.8 211.5 238.9 190.1 214.7 187.9 210.3 293.3 ps, spread 105.4 ps

The worst endpoints are slice 2's scan outputs against their 500 ps
budget (-261.4 ps), slice 3's scan inputs (-242.8 ps), the flit packer's
and the response merge's clock gate enables (-227.1 and -194.8 ps) and
the writeback queue's inputs (-215.0 ps). Against run top-17-groute, the
last route stage on placeholder views, before the notch channels had
rows, the overflow fell from 5,658 to 2,434 and the hold misses at FF
rose from 409 to 525 endpoints; setup is not comparable, since that run
timed the scan ports with no outside budget.

What it tells
-------------

- The flow's ten rounds leave about 2,400 overflow on this top on
  placeholder views, whatever was changed here, and the rest goes only
  with detours that break the up-link timing. The overflow is set where
  the upper leg's slices meet the column: the two openings beside slice
  4 and the lowest link pins of slices 3 and 4, and where the host wires
  turn from the channel above slices 5 to 7 into the column's east edge.
- The upper leg cannot be raised to open that seam: the channel between
  the legs is 10.5 um, and the specification allows 12 um between
  slices. What remains to be tried is at the slices' pins, such as the
  link pins of slices 3 and 4 starting higher in their lowest 100 um,
  which needs the slice rebuilt; it was not tried in this run.
- The slice clock wires keep their rule only on a top without overflow.

Not run
-------

Detailed routing and every check of ``signoff run``. No run here used the routed slice's
views, which must be rebuilt with the slice (run slice-14-rebuild).
