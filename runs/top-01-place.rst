Top placement: outline, column and repeaters
============================================

These runs took ``rau_top`` from synthesis through detailed placement
(``make top-place``) with the placeholder slice views, at the trial slice
outlines of the slice flow (83.592 by 270.81 um, then 84.888 by 274.59 um).
Each one stopped on a fault of the floorplan scripts or ran far too long,
and the fixes below are in ``flow/top``. The run that followed them is in ``top-02-groute``.

Outline
-------

The die and the core are drawn as the L itself. OpenROAD takes a polygon for
``initialize_floorplan -die_area`` and ``-core_area``, cuts the rows at the
notch, blocks the notch on every layer, and writes the L as a polygon
``DIEAREA``, so the hand-off views do not claim the host link layer's
quarter. A trial route between the two notch edges kept out of the notch, and
the global router's capacity fell by a quarter against the full square. A
square die with the notch blocked by script would need the same blockages
and pins placed inside the die rather than on its edge, and its LEF would
cover the whole square.

Sign-off reads only the bounding boxes of the die and the core, whichever
way the L is drawn. Its placement, macro and routing ``inside`` checks are
therefore against the square, and ``utilisation_pct`` divides by the square
core (with the slices counted). The top's utilization must be read over the
column's rows, as the next record does.

Repair at the floorplan
-----------------------

The stock floorplan step ran ``repair_timing`` on the unplaced netlist with
its fanout still unbuffered, for 195 s, and left the slack where resizing
alone could take it::

   0* |  0 |   0 | 0 | 0 |   0 | +0.0% | -6461.281 | ... | 4188 | u_flit_packer/su_req_data\[320\]...
  60* |  0 |   7 | 0 | 0 |   1 | +0.0% | -2861.692 | ... | 4188 | u_flit_packer/su_req_data\[100\]...

``REMOVE_ABC_BUFFERS = 1`` now makes the floorplan step strip the synthesis
buffers instead, and leaves repair to placement.

Cells in the channels
---------------------

The first placement kept rows only in the top logic column. The global
placer does not follow rows, so it spread cells into the channels and over
the slices, and legalization gave up::

  Total Placement Failures:        416
  [INFO DPL-0035]  g_uplink\[2\].u_uplink/place31761
  [ERROR DPL-0036] Detailed placement failed.

All 416 cells lay outside the column, most of them in the channel between
the legs, 30 to 45 um west of it. Hard placement blockages now cover the
core outside the column. Made in the macro placement script, they stopped
the macro placer, which runs after it and counts them against the room for
the top's cells::

  [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The rows and blockages are therefore made in ``column.tcl`` after the macro
placer (``POST_MACRO_PLACE_TCL``).

Repeaters over the slices
-------------------------

With the blockages, the resizer still put repeaters for the long slice nets
at points along the nets, over the slices.
Legalization then searched for sites up to 189.5 um away and had not ended
after 35 minutes. ``column_gather.tcl`` (``PRE_DETAIL_PLACE_TCL``) now pulls
each cell outside the column onto its nearest edge first. On the same
resized database:

.. list-table::
   :header-rows: 1

   * - legalization
     - before
     - after
   * - cells outside the column
     - 4,244, up to 189.5 um away
     - 0
   * - run time
     - over 35 min, stopped
     - 14 s
   * - largest move
     - (not reached)
     - 13.5 um
   * - HPWL change
     - (not reached)
     - +1%

Note that the repeaters then sit in the column and no longer split the long
wires. The plan has no sites for them between the slices, so the link wires
stay long either way, and ``top-02-groute`` gives their slack.

Not checked
-----------

These runs stopped before global routing, and their timing was not read.
The slice views were the placeholders throughout.
