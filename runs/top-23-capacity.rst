Top run 23: global-route capacity outside the rows, slice 3 mirrored
==================================================================

Run top-22-trials left about 2,400 global-route overflow units on the
top on placeholder slice views, at the seam between the column and the
upper leg. This run read where that overflow lay against the rows of
the top, tried two changes at a trial route of the placement, kept both
(commit 19a5861), rebuilt the top to its tree with them and ran the
route stage's global route. Three further trials on the column's
northeast corner were not kept. Every figure rests on the placeholder
slice views and is an estimate.

Where the overflow lay
----------------------

The route stage's congestion report of run top-22-trials (2,434
overflow) holds 2,746 overflow units by gcell, and 2,480 of them lie
outside the top's row regions (``geometry::row_regions``): over the
slices and in the channels between slices, which hold wires and no
cells. The platform's global-route setting holds back a quarter of every
layer's tracks for the detailed router's pin access, which outside the
rows is only wire room. Over a slice the top has M6 and M7 alone; its
gcells there read 8 to 9 tracks a layer, with the slices' straps and the
top's own already counted as obstructions.

Changes
-------

- ``flow/top/groute_capacity.tcl``, sourced by the route stage's
  ``groute_pre.tcl`` and by the trial script ``groute.tcl``: M2 and M3,
  which carry the cells' pin access, keep the platform's quarter; M4 to
  M7 keep a tenth. A region adjustment over the rows alone was tried
  first (the quarter in the rows, 5% elsewhere), but the installed
  router's resource table then read 62.0 million derated M2 tracks
  against 2.9 million original ones on M2, and likewise on every layer,
  so that trial was stopped before its rounds and the margin is set by
  layer instead.
- Slice 3 mirrored (``geometry.tcl``): its link pins face slice 2, and its
  wires come down the channel beside slice 2 and over slices 0 and 1 with
  slice 2's, which is the route of the plan's wiring table for slices 2
  and 3. Before, slices 3 and 4 both sent their links into the one 10 um
  channel over the column's west edge.

Trial routes of a placement
---------------------------

``flow/top/groute.tcl`` with ten rounds on three threads, ideal clocks, as
in run top-22-trials (``TRIAL_PLATFORM_CAPACITY=1`` keeps the platform's
quarter). tB is the trial of run top-22-trials on the same placement.
Regions and sums by ``flow/top/congestion_regions.py``.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - capacity
     - overflow
     - northeast corner, northwest top
     - worst setup, TNS
     - wire
   * - tB (run top-22-trials)
     - top-22
     - platform
     - 2,424
     - 1,515, 828
     - -450.1 ps, -6.6 ns
     - 2,108,812 um
   * - tC
     - top-22
     - M4 to M7 a tenth
     - 991
     - 667, 250
     - -312.8 ps, -5.7 ns
     - 2,043,862 um
   * - sA
     - slice 3 mirrored
     - platform
     - 2,016
     - 1,549, 322
     - -223.7 ps, -13.3 ns
     - 2,171,202 um
   * - sB
     - slice 3 mirrored
     - M4 to M7 a tenth
     - 949
     - 697, 145
     - -339.9 ps, -5.7 ns
     - 2,109,055 um
   * - e1
     - sB, host output buffers beside their pins
     - M4 to M7 a tenth
     - 1,201
     - 660, 147 (289 over slices 5 to 7)
     - -218.7 ps, -4.9 ns
     - 2,100,643 um
   * - c
     - e1, and the strip's writeback registers above its response registers
     - M4 to M7 a tenth
     - 1,087
     - 707, 150 (197 over slices 5 to 7)
     - -283.7 ps, -6.6 ns
     - 2,123,544 um
   * - h1
     - sB, host chain repeaters below their pins or beside their registers
     - M4 to M7 a tenth
     - 1,062
     - 702, 152
     - -591.3 ps, -55.1 ns
     - 2,115,691 um

Each trial's router took 14.5 to 19 minutes. The capacity setting halves
the overflow and shortens the wire by 3%; the mirror takes the northwest
top from 828 to 322 (platform) and from 250 to 145 (capacity). sB's
worst endpoint is slice 7's ``dn_data[195]`` on an unbuffered trial
wire; the placement's repair had not seen the route.

.. figure:: top-23-trial-congestion.png

   Overflow markers of trial sB (slice 3 mirrored, M4 to M7 a tenth).

The northeast corner
--------------------

After the two changes the overflow that remains is set in two 5 um
squares at the column's northeast corner, in every trial of the table
alike (sB, by the lower left corner of each square)::

              295  300  305  310  315  320
      295       0   34    0    0    0    0
      290       0  253   16    0    0    0
      285       0   33    9    0    0    0
      280       0    0    0   29    5    0
      275       0    0    0  113  169    1
      270       0    0    0    8   19    0

The first is over slice 4's southeast corner (x 300 to 305 um, y 290 to
295 um), where the only horizontal layer is M6 and the gcells read a
capacity of 3 against a use of 4 to 9; the second is the gap between
the column's northeast corner and slice 5's northwest corner. Read by
net (trials c and h1, each net sorted by where its driver and loads
stand), 80 to 90% of the nets there are the host response and writeback
chains: repeaters or port buffers at the column's northeast edge wired
to repeaters in the channel above slices 5 to 7, and 10% are the host
request and snoop chains from the west notch channel. Trials e1, c and
h1 each moved the ends of those chains (output buffers under their pins;
the response registers to the strip's lower end; repeaters below their
pins and beside their registers), and the two squares kept 235 to 253
and 273 to 282 units each time. M6 over slice 5 read 7 of its 9 tracks
in use at y 200 and 250 um (h1), so the route over slice 5 that those
moves were to open is itself near full. None of the three was kept; the
corner stays open (pending top_groute_overflow).

Route stage
-----------

The top rebuilt from its floorplan with both changes (commit 19a5861),
on four threads::

    make top-cts TOP_CORES=4
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk \
        WORK_HOME=$PWD/build/flow_top NUM_CORES=4 do-grt

The tree stage took 30 minutes (``4_1_cts``, 1,789 s) and the global
route stage 30 minutes, 18.5 of them in the router. From ``top_cts.txt``
and ``top_groute.txt``::

    after the tree
    setup  slow  worst   -132.7 ps, total      -2.7 ns
    hold   fast  worst    -65.5 ps, total      -0.9 ns
    failing endpoints: setup 38, hold 19
    slow  slice clock pins 279.1 264.1 283.6 279.6 285.8 302.6 275.0 297.1 ps, spread 38.5 ps

    at global route
    setup  slow  worst   -365.9 ps, total     -22.7 ns
    hold   fast  worst    -64.9 ps, total      -2.7 ns
    failing endpoints: setup 754, hold 174
    slew violations 612, capacitance violations 3
    slow  slice clock pins 316.4 268.3 334.3 286.2 292.4 320.4 291.6 421.7 ps, spread 153.4 ps

    M2 74, M3 74, M4 107, M5 123, M6 436, M7 112: total overflow 926
    (northeast corner 707, northwest top 139, over slices 5 to 7 15, elsewhere 65)

Against the route stage of run top-22-trials the overflow fell from
2,434 to 926 and the failing setup endpoints from 1,142 to 754; the
worst setup is now at the response merge's and the flit packer's
up-link capture clock gates (-365.9 to -347.4 ps), whose enables come
from slice 7, and slice 7's clock pin arrives 421.7 ps at SS against
about 300 ps for the others: its clock wire is still routed on low
layers (pending top_clock_latency). Hold at FF is -64.9 ps at 174
endpoints.

Slice clock wires: resistance-aware layer assignment
----------------------------------------------------

The global router counts the wire from the column out to each slice's
``clk`` pin as a leaf clock net and gives it the signal layers, so at
the route stage slice 7's pin arrived 130 ps after the others. With
``-resistance_aware`` and ``-critical_nets_percentage 10``, under which
the router counts every clock net as critical, ``clock_wire_trial.tcl``
routed the tree database again on four threads (trials R0 and R1 a first
route each, R2 with pin access and ten rounds, as the route stage does)::

    R0  no option, first route     slice clock pins 281.3 to 416.2 ps at SS, spread 134.9 ps
    R1  resistance-aware, first    slice clock pins 247.0 to 306.8 ps, spread 59.8 ps
    R2  resistance-aware, 10 rounds  guides of slices 0, 2, 3, 4, 6, 7 on M6 and M7
                                   slice clock pins 246.8 to 308.4 ps, spread 61.5 ps
                                   overflow 926, 18.7 minutes in the router

The option went into the route stage (commit dc8cda2,
``ENABLE_RESISTANCE_AWARE = 1``), and the stage's global route ran again
on the same tree (``do-grt``, four threads). From ``top_groute.txt``::

    setup  slow  worst   -136.7 ps, total      -9.3 ns
    hold   fast  worst    -75.1 ps, total      -0.8 ns
    failing endpoints: setup 718, hold 27
    slew violations 566, capacitance violations 3
    slow  slice clock pins 263.8 246.8 269.2 260.2 266.1 283.4 258.7 308.4 ps, spread 61.5 ps
    fast  slice clock pins 167.8 153.3 176.3 167.3 166.4 172.1 164.4 184.9 ps, spread 31.6 ps
    total overflow 926

Setup at global route went from -365.9 to -136.7 ps and TNS from -22.7
to -9.3 ns; the worst endpoints are now the scale-up receive queue's
clock gate enables (-136.7 to -115.5 ps), then slice 2's and slice 3's
scan inputs and ``scan_out[18]`` (-86.2 to -66.0 ps). Hold at FF reads
-75.1 ps at 27 endpoints (174 before), not traced.

Not run
-------

Detailed routing, and every check of ``signoff run`` on the top. The
slice's hardened views were rebuilt beside this run (run
slice-15-rebuild) and had not been used here.
