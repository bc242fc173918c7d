Slice run 05: integrated RTL, floorplan without repair
======================================================

This run placed the slice of commit c6721c6, the RTL that passes all
twelve bench runs at ``ENTRIES`` = 35, on the designed strip of run 03,
with ``make slice-place slice-check slice-check-case early-slice`` on 6
threads.

Floorplan repair
----------------

The first attempt stopped in the floorplan step. The stock flow ran
``repair_timing`` on the unplaced netlist with the synthesis buffers
removed and every fanout unbuffered, and made no progress in ten
minutes::

    1089* | 0 | 154 | 0 | 0 | 152 | +0.0% | -10151.770 | -607891.3 | ... | u_control/u_pending/table_entry\[26\].state_q\[0\]$_SDFFE_PN0P_/D

The slice now sets ``REMOVE_ABC_BUFFERS`` = 1, as the top does, so the
floorplan step only strips the synthesis buffers and placement rebuffers
the nets. The floorplan step then took 1 minute 46 seconds, and global
placement 9 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 03 (first RTL, 40 entries)
     - run 05 (c6721c6, 35 entries)
   * - standard cells at synthesis
     - 45,646
     - 46,631
   * - flops, gated share
     - 10,298, 95.1%
     - 10,065, 95.2%
   * - utilization placed
     - 52.9%
     - 52.9% (53,331 cells, 2,981 taps, 4 macros over 22,538 um2)
   * - worst setup slack (SS)
     - -850.3 ps
     - -1,036.3 ps
   * - setup TNS (SS)
     - -939 ns
     - -1,294 ns
   * - worst hold slack (FF, ideal clocks)
     - +0.9 ps
     - -8.8 ps (wait-list chip enable, before any hold repair)

The floorplan check passed every item that it holds (utilization, macro
orientation and keep-outs, pin sides and layers, routing layers, taps,
supplies, constraints), with the scan chains pending.

The worst path is the one of run 03, one cycle long: from the operand
store's free list (``free_q[32]``) through the free-slot pick (four OR
levels), the message select of slice control, the 64-copy line tag
compare in the line buffer (XOR and five AND levels), into the state of a
pending entry. The copy compare serves RFOs and writebacks, and sits on
the same cycle as the request's tag match and allocate. The fix belongs in
the RTL: keep a registered slot-available flag, and compare the copy tags
a cycle ahead while the message waits in its link buffer, so that the
allocate cycle holds only the entry tag match.

.. figure:: slice-05-place.png

   The placed slice: the four SRAMs along the west edge, the wait list on
   top, pins facing east into the logic.

The global route estimate of ``make slice-report`` used 40.4% of the M2 to
M5 resources with no overflow::

    Total          2111699        853063           40.40%             0 /  0 /  0

Not run
-------

No clock tree, detailed routing, scan insertion or power analysis.
