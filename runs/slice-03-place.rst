Slice run 03: placement on the designed strip
=============================================

This run placed the netlist of run 01 on the strip derived in run 02
(84.888 by 274.59 um), through global and detailed placement, with
``make slice-place`` on 2 threads beside another run (floorplan 8
minutes, placement 17 minutes, of which global placement took 10). The
results were read with ``make slice-report`` and ``make slice-check``.

.. image:: slice-03-place.png
   :alt: placed slice, SRAM column on the west edge, logic to the east and above

Floorplan
---------

The four SRAMs stand in a column on the west edge, mirrored (MY) so that
their pins face the logic. From the south: the two line-buffer SRAMs
beside the link pins, the operand store, and the wait list on top of it.
Rows keep 2 um from each SRAM's sides and 1 um from its ends, and a soft
blockage 5 um wide in front of each pin edge keeps ordinary cells out, so
that the SRAMs' hold buffers have room later. The link pins (463) are on
M4 in the lowest 100 um of the east edge, the down-link below the up-link;
clock, reset and scan (11) are on M5 on the south edge. The grid has M1
and M2 rails, and VDD and VSS pairs every 10.8 um on M5 and on M6, whose
straps are the supply pins.

The floorplan check passed every item it holds, and left the chains
pending::

    PASS     utilization  52.9% (51958 cells, 2981 taps, 4 macros over 22538 um2), target 52 +- 3
    PASS     pins         463 link pins east below 100 um, 11 pins south, 0 misplaced
    PASS     pins         signal pins on M4 M5, 50 supply pin shapes on M6, 0 wrong
    PASS     taps         0 cells farther than 30 um from a tap in their row
    PASS     supply       check_power_grid VDD clean
    PENDING  chains       not stitched yet: 0 of 10298 flops are scan flops, no chain checked
    Floorplan check: 0 failed, 1 pending

Timing
------

Timing is read at SS for setup and FF for hold, with placement
parasitics, 5% OCV, 30 ps setup and 8 ps hold uncertainty and ideal
clocks::

    worst slack max -850.3
    tns max -939357.2
    worst slack min 0.9
    Failing setup endpoints: 2389

The slice misses by 85% of the period, so the trial's goal of 50 ps is
far off. Every failing path starts in a register of the slice and is
logic of the RTL, not wire. The three worst:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - cells
   * - -850.3
     - ``u_control/u_operand_store/free_q[35]``
     - ``u_control/u_wait_list/u_sram/u_ram/addr_in[5]``
     - 34 (27 logic, 7 repair buffers)
   * - -839.9
     - ``u_control/u_operand_store/free_q[35]``
     - ``u_control/u_pending/table_entry[29].head_q[5]``
     - 33
   * - -839.8
     - ``u_control/u_operand_store/free_q[35]``
     - ``u_control/u_pending/table_entry[25].head_q[5]``
     - 33

The worst path runs through four units in one cycle: the slot pick of
the operand store (an OR tree over the 64 free bits, 280 ps), the
message selection in the control unit, the tag compare of the 64 line
copies in the line buffer (XOR and AND trees, then a 64-way OR, 440 ps),
and the wait-list link into the wait-list SRAM's address. The failing
endpoints by the units that start and end them:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - operand store
     - pending table
     - 1,597
     - -840
   * - operand store
     - line buffer
     - 283
     - -678
   * - operand store
     - wait list and its SRAM, link send and receive, control, snoop hold,
       its own free list
     - 148
     - -850
   * - line buffer
     - link send, operand-store SRAM
     - 149
     - -321
   * - link receive
     - the SRAMs, link receive and send, control
     - 212
     - -260

The link ports meet their budgets with room: the worst input path has
71 ps and the worst output path 34 ps. The remedy lies in the RTL. The
free-slot pick can be registered a cycle ahead, and the line-copy compare
can start from the input buffers in parallel with the selection rather
than after it.

Synthesis with the area script (run 01) placed on the same strip to
-737 ps worst slack and -881 ns TNS with 2,046 failing endpoints, at 55%
utilization and 53,645 cells. It gains 113 ps, which does not close the
gap, at a cell count over the specification's 48,000 planned cells.

Congestion
----------

Global routing of the placed slice on M2 to M5 found no overflow::

    Layer         Resource        Demand        Usage (%)
    M2              479395        175362           36.58%
    M3              655323        342664           52.29%
    M4              489711          57286          11.70%
    M5              486595         115196          23.67%
    Total          2111024        690508           32.71%

Sign-off's early run
--------------------

``signoff run signoff/rau_slice.toml --early`` on this database passed
lock, placement (taps), exceptions and constrained in both modes. It
failed sdc in both modes for one cause only: the slice's limits give no
``[[timing.port]]``, so the port delays, drivers and loads that the SDC
sets have no limit to be held to::

    fail input_delay/func: dn_class[0], dn_class[1], dn_data[0] and 229 more: no [[timing.port]] gives input_ns

Not checked
-----------

Clock tree, routing, hold with a built tree, scan and power were not run.
The figures rest on the SRAMs' typical-only Liberty and are estimates
for paths through them.
