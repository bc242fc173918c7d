Top run 31: timing repair on the fresh route
============================================

The machine was replaced again, so the top was built once more from
synthesis, on the views of the rebuilt slice of run slice-19-slew before
its ECO, while that ECO ran. Against run top-30-strip the flow has two
changes:

- The route stage's global route repairs setup and hold once more on its
  fresh route's wires, after the slew repair there (commit 1e92a16). In
  run top-30-strip the stage's own timing repair ran before that fresh
  route, which then left setup at -23.1 ps and hold at -17.4 ps at SS.
- Timing repair goes on past a failed buffer insertion (commit 5d9b479,
  ``repair_retry.tcl`` sourced by the tree and global route stages). A
  tree stage on placeholder views (four threads, below) stopped in its
  hold repair with ``RSZ-3009 insert_buffer failed on drvr_pin
  'u_slice4/dn_credit[1]'``, after ``RSZ-3015 insertBufferBeforeLoads: no
  loads specified``. The wrapper marks that driver's net dont_touch,
  repairs again, and lifts the mark after the repair.

The views were written by the new target ``make slice-routed-views``
(commit 1e92a16) from the route stage's database, in a work folder of
their own: the final report's steps, then ``views.tcl`` once for each
corner in a session with that corner alone. Its first run stopped in
the final report, which reads the route stage's violation report; that
report was copied in by hand and the rest of the target's steps run by
a scratch script (not kept). The target now copies it (commit with this
record). Commands, on four threads, beside the slice's ECO on ten::

    make slice-routed-views FLOW_CORES=4
    make top-place TOP_SLICE_VIEWS=hardened SLICE_RESULTS=build/flow_routed/results/asap7/rau_slice/base TOP_CORES=4
    make top-cts   (the same settings)
    make top-grt   (the same settings)

Placeholder trial of the tree stage
-----------------------------------

In a worktree with a build of its own, on placeholder slice views, the
top was placed (``make top-place TOP_CORES=4``, 17 minutes) and routed
once for a trial (``make top-groute``, ten rounds): 157 overflow units,
146 gcells, each over by one unit (``capacity:3 usage:4``): 42 at the
column's northwest top, 45 over slices 5 to 7 in the link band, 70
elsewhere (``congestion_regions.py``). The tree stage on that placement
stopped with RSZ-3009 as above, 2,680 iterations into its hold repair.
With the wrapper (commit 5d9b479) the same stage printed::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_slice4/dn_credit[1]'.
    Repair stopped at a failed buffer insertion on u_slice4/dn_credit[1]; its net dn_credit[17] is left alone and the repair runs again

and ended its repair and wrote its database (32 minutes): setup -12.2 ps
at SS (60 endpoints), hold +1.6 ps at FF and +10.6 ps at SS. Its make
step failed after that, on a log file that a second run of the same
stage in the same folder, started by mistake, had taken away; the stage's
database was complete and was used.

The tree on the routed slice's views
------------------------------------

The placement (about 20 minutes) ended, with ideal clocks, at -71.8 ps of setup
at SS at ``u_config/slot_hit[7]``, TNS -1.3 ns (``3_detailed_place.rpt``;
-33.5 ps in run top-30-strip on the same flow's placement).

From ``top_cts.txt`` and ``top_clock_cts.txt`` (the stage took 32
minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - run top-30-strip
   * - worst setup at SS
     - -8.0 ps, 35 endpoints, TNS -0.1 ns
     - -12.2 ps, 166 endpoints, TNS -0.7 ns
   * - worst hold at FF / SS
     - +5.0 ps / +6.8 ps, none failing
     - -4.6 ps / +9.5 ps, 1 endpoint
   * - slew violations
     - 164
     - 156
   * - slice clock pins at SS
     - 332.8 to 356.8 ps, spread 24.0 ps
     - 335.6 to 367.3 ps, spread 31.7 ps
   * - slice-facing registers against the slice registers, SS / FF
     - up to +27.3 ps / -56.6 ps
     - up to -66.0 ps / -65.9 ps
   * - lockup latches behind the idle registers
     - 6 of 8
     - 6 of 8

The hold repair found 11,408 endpoints with hold violations and ended
with RSZ-0064 at +4.4 ps on its estimate (``u_downlink/g_link[6].valid_n``
scan input), within its 10 ps margin but above zero. No failed buffer
insertion was met in this stage.

Global route
------------

The route stage (``make top-grt``, 6,240 s on four threads) ended with
the figures below, from ``top_groute.txt``, ``top_clock_groute.txt`` and
``5_1_grt.log``. The repair on the fresh route printed::

    Pins over the slew limit on the fresh route: 394 before its repair, 266 after
    Worst setup and hold slack on the fresh route: -41.4 ps and -14.9 ps before its repair, 0.3 ps and 10.1 ps after

That repair took 257 s. No failed buffer insertion was met in this
stage.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - run top-30-strip
   * - overflow, router's total: first route / fresh route
     - 143 / 230
     - 234 / 142
   * - congestion report of the fresh route (``congestion_regions.py``)
     - 234: 162 over slices 5 to 7 in the link band (all horizontal), 27
       at the column's northwest top, 45 elsewhere
     - 572: 456 over slices 5 to 7, 24 at the column's northwest top
   * - worst setup at SS
     - +0.3 ps, none failing (``u_su_rx`` queue data)
     - -23.1 ps, 103 endpoints
   * - worst hold at FF / SS
     - +10.1 ps / +11.8 ps, none failing
     - +2.5 ps / -17.4 ps, 17 endpoints
   * - pins over the slew limit
     - 266
     - 269
   * - slice clock pins at SS / FF
     - 320.1 to 371.2 ps, spread 51.2 ps / 200.5 to 239.7 ps, spread
       39.2 ps
     - 320.2 to 377.5 ps, spread 57.4 ps / 202.0 to 266.7 ps, spread
       64.7 ps
   * - slice-facing registers against the slice registers, SS / FF
     - up to -48.5 ps / -70.2 ps
     - up to -96.2 ps / -94.5 ps

The overflow is single units in gcells of 0.57 um, most of them in the
horizontal bands over slice 5 where the up links of slices 6 and 7 cross
it to the column, as in run top-30-strip; the trial route of the
placeholder placement showed the same kind (``capacity:3 usage:4``).
The 266 pins over the slew limit and the slice-facing registers' offset
of up to 70.2 ps at FF against the 30 ps target remain for the ECO and
the tree.

.. figure:: top-31-grt.png

   The top at the end of the route stage's global route (``make
   top-picture`` on ``5_1_grt.odb``).

Not run
-------

The detailed route (2 hours 38 minutes on ten threads in run
top-27-present, about 37 GB) could not run beside the slice's clean
route (25 GB) and could not end within this session after the global
route, so the run stops at ``5_1_grt.odb``. The ECO, final, GDS, hand-off
views, sign-off and the static drop of the grid on a final are not
reached. The views the top was built on are those of the routed slice
before its ECO; the final slice's views are in the release of run
slice-19-slew and were not compared with them.
