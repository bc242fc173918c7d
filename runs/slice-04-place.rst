Slice run 04: changed RTL on the designed strip
===============================================

The RTL of the line buffer, link receive and pending table changed, and a
message selection unit (``rau_slice_select``) was added, in the working
copy after the first full-size RTL. The content manifests saw it, and
``make slice-report`` synthesized, floorplanned and placed the slice again
on the unchanged strip, on 4 threads in 23 minutes (synthesis 3, floorplan
7, global placement 8, repair and detailed placement 5). The link-send
change made a few minutes later is not in this netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - standard cells at synthesis
     - 45,646
     - 51,015
   * - standard cell area at synthesis
     - 6,540 um2
     - 6,849 um2
   * - flops, gated share
     - 10,298, 95.1%
     - 10,298, 95.1%
   * - utilization placed
     - 52.9%
     - 54.4%
   * - worst setup slack (SS)
     - -850.3 ps
     - -1,024.6 ps
   * - setup TNS (SS)
     - -939 ns
     - -1,108 ns
   * - failing setup endpoints
     - 2,389
     - 2,028
   * - worst hold slack (FF, ideal clocks)
     - 0.9 ps
     - 3.1 ps
   * - global route usage, overflow
     - 32.7%, none
     - 33.6%, none

The floorplan check passed again (``54.4% ... target 52 +- 3``), with the
chains pending. The worst paths still start at the operand store's free
list and now end at a clock gate enable in the pending table::

    u_control/u_operand_store/free_q[32] -> u_control/u_pending/_14827_/ENA   -1024.6 ps, 36 cells
    u_control/u_operand_store/free_q[32] -> u_control/u_wait_list/u_sram/u_ram/wd_in[1]   -930.7 ps, 32 cells
    u_control/u_operand_store/free_q[32] -> u_control/u_wait_list/park_count_q[6]   -848.6 ps, 33 cells

The change moved fewer endpoints past the period but made the worst one
longer by 174 ps. The slot pick still sits in front of the arrival-cycle
decision, so the remedy of run 03 stands. Utilization is 2.4 points over
the target. If the count stays near 51,000 after the RTL settles, the
strip is sized again by the rule of run 02.

Not checked
-----------

As in run 03. This netlist is not committed RTL, and its figures only
show the direction of the change.
