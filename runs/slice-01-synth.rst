Slice run 01: first synthesis
=============================

This run synthesized ``rau_slice`` at ``ENTRIES`` = 40 from the RTL as it
first compiled, with ``make slice-synth`` (3 minutes on 4 threads). It
fixed the synthesis settings and gave the cell count that sizes the
floorplan.

Settings
--------

Synthesis runs the project's own script (``flow/common/synth.tcl``) in
place of the stock one, because Yosys must insert the clock gates ahead of
flop mapping. Flops are mapped to RVT only and logic to LVT only, so the
first Vt gives the flops, ties and clock and hold buffers, and no SLVT cell
is loaded. The stock adder map (FAx1, HAxp5) is left out and ``synth`` runs
with ``-noabc``, so that ABC maps the whole design once for delay. Module
boundaries are kept (``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_MINIMUM_KEEP_SIZE``
= 0), so every cell name carries its unit. ``DFFHQx4`` is barred because it
has no scan twin.

Results
-------

The summary written after synthesis::

    cells            45646
    cell area um2    6539.6
    macros           4
    flops            10298
    clock gates      214
    gated flops      9794 (95.1%)
    cells L          34855 (76.4%)
    cells R          10791 (23.6%)

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - synthesis
   * - standard cells
     - 24,000
     - 45,646
   * - flops
     - not estimated
     - 10,298
   * - flops behind a clock gate
     - at least 90%
     - 95.1%
   * - standard cell area
     - not estimated
     - 6,540 um2
   * - SRAM area (LEF)
     - 3 x 1,556 + 88 um2
     - 4,756 um2

The count is 1.9 times the estimate and close to the specification's
48,000 planned cells. Flops alone are 3,003 um2, 46% of the standard cell
area.

Registers whose synchronous reset takes priority over their enable
(``if (reset) ... else if (enable) ...``) cannot be gated, because the
gate would also block the reset. Yosys leaves those 504 flops on the free
clock. Writing the reset inside the enable, or adding it to the enable,
moves them behind a gate.

Area script
-----------

A second synthesis in a scratch area with ``ABC_AREA`` = 1 gave 53,645
cells and 7,159 um2, 17.5% more cells and 9.5% more area. That is over
the specification's 48,000 planned cells before any placement repair, so
the speed script stays. Its placed timing is in run 03.

Not checked
-----------

Equivalence, the scan netlist and power were not run. The count is for
this version of the RTL, which is still changing.
