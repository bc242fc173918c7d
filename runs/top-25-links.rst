Top run 25: link buffers, gated slice scan chains and repair at global route
=============================================================================

This run built the top from synthesis to the route stage's global route
with three changes of commit ecd9ce4, on the views of the slice of run
slice-15-rebuild, on four threads::

    make top-grt TOP_SLICE_VIEWS=hardened TOP_CORES=4

- The slice scan chains pass through an AND with ``scan_en`` in the top
  RTL (``scan_in[39:8]``, ``scan_out[39:8]``), so that in the functional
  mode the wires between the far slices and the south test pins carry no
  timed path.
- Rows in the channels beside the link edges that face another slice,
  and a fixed LVT ``BUFx12f`` beside each of the 232 outputs of slices
  0, 2, 3, 4, 6 and 7: 1,392 buffers in five channels
  (``link_buffers.tcl``).
- The route stage's global route repairs slew, capacitance, setup and
  hold on its own wires (``SKIP_INCREMENTAL_REPAIR = 0``), with the
  legalization that pulls cells onto the rows first.

Two starts of the tree stage stopped at once, because the tree
preparation walked back through a link buffer from the idle register of
slice 0 and tried to remove it (ODB-0362), then to move it with the
enable logic (ODB-0370). ``cts_pre.tcl`` now treats a buffer kept from
the resizer as a source. Run top-24-hardened is the run before, on the
same slice views.

After the tree
--------------

The tree stage took 62 minutes on four threads, 56 of them in the
setup and hold repair. From ``top_cts.txt``::

    setup  slow  worst    -22.3 ps, total      -0.2 ns
    hold   fast  worst    -99.2 ps, total      -0.1 ns
    failing endpoints: setup 28, hold 2
    slew violations 19, capacitance violations 0
    slow  slice clock pins 326.8 329.3 331.0 365.5 320.6 327.4 324.6 336.0 ps, spread 44.9 ps
    slow  slice registers at 688.1 ps (insertion 355.5 ps); slice-facing registers up to -51.8 ps from them
    fast  slice clock pins 225.1 209.7 231.2 224.4 200.2 207.6 222.7 227.2 ps, spread 31.0 ps

The worst setup endpoints are the flit packer's ``flit_n`` registers
and the configuration's ``slot_hit`` (-22.3 to -9.0 ps). The hold repair
left ``u_clock_reset/g_reset[1].slice_copy`` at -99.9 ps on its scan
input (RSZ-0064) and one more endpoint.

Global route
------------

The stage took 67 minutes on four threads: pin access 9 minutes, the
route with its ten rounds 22, the slew repair 10 (303 buffers on 300
nets for 304 slew violations), the setup and hold repair 19 (19 buffers,
124 cells resized, 3 hold buffers). From ``top_groute.txt`` and the
stage log::

    setup  slow  worst    -21.2 ps, total      -0.0 ns
    hold   fast  worst      1.6 ps, total       0.0 ns
    failing endpoints: setup 6, hold 0
    slew violations 185, capacitance violations 0
    slow  slice clock pins 312.7 311.2 324.3 346.5 302.0 309.3 312.6 347.0 ps, spread 45.0 ps
    fast  slice clock pins 213.6 196.0 228.2 208.5 184.3 193.9 214.1 237.8 ps, spread 53.5 ps
    first route: M2 68, M3 78, M4 88, M5 135, M6 422, M7 102: total overflow 893

The repairs' incremental routes run no rounds of their own, and the
congestion report that the last of them wrote holds 1,360 overflow
units (``congestion_regions.py``): the column's northeast corner 790,
its northwest top 131, over slices 5 to 7 in the link band 328, and 111
elsewhere.

A trial global route of the stage's result from scratch, with the
stage's ten rounds, capacity and layer settings and its guides cleared
(an OpenROAD session of 25 minutes on three threads, not part of the
flow), kept 1,099 overflow units: the northeast corner 735, the
northwest top 135, over slices 5 to 7 in the link band 170, and 59
elsewhere (M6 590). A route with rounds after the repairs would
therefore leave about a fifth more than the first route, not half more.

.. list-table::
   :header-rows: 1

   * - figure at the route stage's global route
     - run top-24-hardened
     - this run
   * - worst setup at SS, TNS, failing endpoints
     - -407.9 ps, -11.1 ns, 334
     - -21.2 ps, -0.0 ns, 6
   * - slice 7's ``scan_out[39]``
     - -407.9 ps
     - no timed path in the functional mode
   * - slice 7's up-link capture gate ``u_rsp_merge/_7640_``
     - -171.4 ps
     - +22.5 ps (slice pin 9.3 fF, was 63.3 fF)
   * - worst hold at FF, failing endpoints
     - -13.7 ps, 5
     - +1.6 ps, 0
   * - slew violations
     - 975
     - 185
   * - overflow, first route
     - 1,202
     - 893
   * - overflow after the stage's repairs
     - (no repair)
     - 1,360

The figures for ``scan_out[39]`` and the capture gate come from an
OpenSTA session on ``5_1_grt.odb`` with the global route's parasitics.

.. figure:: top-25-links.png

   The top at its route stage's global route (``make top-picture``):
   the column, the port repeaters in the notch channels, the link
   buffers in the channels beside slices 0, 2 and 3, 4, 6 and 7.

Trial: host response registers in the channel
----------------------------------------------

The host response's 576 output registers, the gates that feed each of
them alone and the 448 assembly registers (1,824 cells) were fixed in
the channel above slices 5 to 7, nearest to each bit's pin, in a
placement of its own (a copy of ``link_band.tcl`` with a script that is
not committed), so that the beat bus rather than the port bits would
cross the column's northeast corner. Trial global routes of the
placement (``flow/top/groute.tcl``, ten rounds, ideal clocks, four and
three threads) against the same trial on this run's placement:

.. list-table::
   :header-rows: 1

   * - trial global route of the placement
     - this run's placement
     - response registers in the channel
   * - overflow
     - 950
     - 834
   * - the column's northeast corner
     - 683 (host_rsp net names 954, internal 2,343)
     - 654 (host_rsp 402, internal 2,578)
   * - worst setup, TNS (ideal clocks)
     - -87.4 ps, -3.5 ns
     - -137.0 ps, -0.9 ns

The host response nets in the corner fell by more than half, but the
corner's overflow only by 29 units, since the top's internal nets hold
most of it. The trial placement's worst path was the top's own scan
chain 7, which the stitch by location ended at a moved output register,
out to ``scan_out[7]`` (-244.6 ps after placement). The change is not
kept.

What it tells
-------------

- The slices' own output cells had set the up-link timing: with a
  buffer beside each pin, slice 7's up-link capture gates meet setup,
  and the top's setup misses by 21.2 ps at six flit packer registers.
- The repair at global route took the slew violations from 975 to 185
  and hold to +1.6 ps at FF, but its buffers and incremental routes
  raised the overflow from 893 to 1,360: over slices 5 to 7 from 57 to
  328, where the link wires of slices 6 and 7 now climb out of the
  channels beside their buffers. The column's northeast corner keeps
  790.
- Detailed routing was not started, because the overflow is not near
  zero. Moving the host response registers to their pins does not clear
  the corner, whose overflow is mostly the top's internal nets.

Not run
-------

Detailed routing, the final stage, GDS and every check of ``signoff
run`` on the top, apart from ``--only lock,design,bench,mutants`` on
the new RTL (build/signoff/function-top-25: all four pass, mutants in
1,708 s).
