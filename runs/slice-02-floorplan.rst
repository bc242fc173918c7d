Slice run 02: trial floorplan
=============================

This run placed the netlist of run 01 on a first strip, to measure how
much placement adds before the strip is sized. It ran ``make
slice-place`` on 4 threads in 15 minutes (global placement 9 minutes),
then ``make slice-report`` and ``make slice-check``.

Strip size
----------

The strip is sized so that standard cells, taps and SRAMs fill 52% of the
core, as the specification counts utilization. A slice spans one
floorplan grid cell by three, less a 10 um channel each way, so for a
grid cell of g um the die is (g - 10) by (3g - 10) um. The core is inset
by 1.08 um (four rows) on every side.

.. list-table::
   :header-rows: 1

   * - item
     - trial
     - designed (run 03)
   * - standard cells
     - 6,540 um2 (synthesis)
     - 6,867 um2 (synthesis plus 5%)
   * - taps
     - 70 um2
     - 86 um2
   * - SRAMs
     - 4,756 um2
     - 4,756 um2
   * - core at 52%
     - 21,877 um2
     - 22,538 um2
   * - grid cell
     - 93.6 um
     - 94.8 um
   * - die
     - 83.592 x 270.81 um
     - 84.888 x 274.59 um

Widths are whole sites (0.054 um) and heights whole rows (0.27 um). The
first estimate in the specification, a 69 by 227 um strip on a 79 um grid,
holds a third less, so the top's outline grows with the grid cell, from
474 um to about 569 um square.

Result
------

Placement on the trial strip reported::

    [INFO RSZ-0027] Inserted 232 BUFx2_ASAP7_75t_R input buffers.
    [INFO RSZ-0028] Inserted 232 BUFx2_ASAP7_75t_R output buffers.
    [INFO RSZ-0038] Inserted 2128 buffers in 212 nets.
    [INFO GPL-0106] Timing-driven: worst slack -7.2e-10
    PASS     utilization  54.6% (51989 cells, 2932 taps, 4 macros over 21877 um2), target 52 +- 3

The standard cell area grew from 6,540 to 7,097 um2 (8.5%), mostly timing
repair buffers (7,440 cells, 652 um2) on paths that miss by up to 790 ps.
The closing notes of the sign-off tool see 8 to 24% from the scan netlist
to routing, the more the further timing is missed. The designed strip
allows 5% on the synthesized area, which puts a placed slice that meets
timing close to 52% and this placement at 53%, both within the check's
3 points.

Global routing of the placed trial found no overflow (34% of the M2 to
M5 resources used, M3 the fullest at 54%).

Flow faults found on the way
----------------------------

- The first grid gave each SRAM a macro grid with M5 straps of its own.
  The wait list is 6 um tall, no M6 strap crossed it, and its straps and
  supply pins were left floating (``PSM-0039 Unconnected instance
  .../VDD``, seen on a test netlist with the slice's ports and SRAMs before
  the RTL compiled). The SRAM grid now only drops the core M5 straps onto
  the SRAMs' M4 rails. At 10.8 um every SRAM is crossed by at least one
  pair.
- Port and repair buffers added by placement had no supply connection,
  because the flow connects supplies only in its final report. The check
  failed 2,802 supply pins on that test netlist. ``global_connect`` now
  runs after detailed placement.
- A content manifest that listed every Tcl file of the slice made the
  floorplan run again when a report script was added, in two ``make``
  calls at once, which collided on the floorplan log (``mv: cannot stat
  '.../2_1_floorplan.tmp.log'``). Each manifest now lists only the files
  its stage reads.

Not checked
-----------

Hold was judged with ideal clocks only. No detailed route or DRC ran.
