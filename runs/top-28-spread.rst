Top run 28: up-link repeaters in their link channels (stopped at global route)
=============================================================================

This run built the top at commit 2ef3398, whose ``column_gather.tcl`` put
every buffer that follows an up-link buffer in a link channel
(``linkbuf_N_up*``) through buffers alone, and that lies outside the rows,
into that link channel, stacked two to a row from 10 um above the
channel's foot, before the pull of the other cells into the nearest row. It
follows the second overflow trial of run top-27-present, where 282 such
repeaters, moved so on the tree's database, cut the first global route's
overflow from 537 to 221 units. The build was apart from the build of run
top-27-present, on the final slice's views (``SLICE_RESULTS`` as
committed), on four threads, beside that run's detailed route::

    make top-grt TOP_WORK=/var/cache/... SLICE_VIEW_DIR=/var/cache/.../slice TOP_SLICE_VIEWS=hardened TOP_CORES=4

Results
-------

Synthesis gave the same 45,232 cells as run top-27-present. The detailed
placement's gather put 789 up-link repeaters into five link channels (those
between slices 0 and 1, 2 and 3, 3 and 4, 5 and 6, and 6 and 7), and the
tree stage's gathers another 554 into four. From the stage reports
(``3_detailed_place.rpt``, ``top_cts.txt``) and the route stage's log:

.. list-table::
   :header-rows: 1

   * - figure
     - run top-27-present
     - this run
   * - worst setup at SS after placement, ideal clocks
     - +16.4 ps
     - -40.7 ps, TNS -254.6 ps
   * - worst setup at SS after the tree and its repair
     - -0.5 ps, 2 endpoints
     - -183.4 ps, 16 endpoints, at the flit packer's and response merge's
       clock gate enables
   * - worst hold at FF after the tree
     - -17.1 ps
     - -65.1 ps, 4 endpoints
   * - slew violations after the tree
     - not noted
     - 837
   * - overflow at the route stage's first global route
     - 537
     - 746

The 746 units (``congestion_regions.py`` on the route's report): 59 at the
column's northwest top (487 in run top-27-present), 164 over slices 5 to 7
in the link band and 523 elsewhere, nearly all horizontal: 332 of them in
the 20 um squares at x 100 um, y 300 to 340 um, where the links of slice 2,
whose repeaters now stand in the channel between slices 2 and 3, leave it
eastward over slice 3, where only M6 runs horizontally, and 35 in each
square of a band at y 100 to 160 um over slices 5 and 6, the links of the
bottom row leaving their channels.

The change moves the hot spot rather than removing it: the repeaters of a
link must stand along the path that its wires can take, and the wires of
slice 2's links can reach the column only over slice 3 or through the
channel between the two rows of slices, which has no rows west of the
column for their repeaters. The route stage was stopped during its repair
after the first global route, and ``column_gather.tcl`` was set back
(commit ce46f3f).

.. figure:: top-28-spread.png

   The top after the tree of this run (``make top-picture`` on its
   ``4_cts.odb``).

Not run
-------

The route stage's repairs and fresh route, the detailed route and every
later stage and sign-off check.
