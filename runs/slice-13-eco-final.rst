Slice run 13, ECO with every step and the corner check
======================================================

This run made the slice ECO with every step of the incremental mode of
``flow/common/eco.tcl`` (threshold swaps for setup, delay cells for hold
at FF, the tied inverter folded, the clock sink moved onto a leaf net) on
the routed database of run slice-13-route, routed the changed nets with
every other net frozen (``flow/common/eco_route.tcl``), and took the
result through the final stage, the views and a full ``signoff run``.

Cause and change
----------------

Run slice-13-eco made the threshold swaps alone and left three sign-off
misses: hold at FF (-6.2 ps at one scan input), clock slew at TT
(70.3 ps at ``u_control/copy_undo_q``) and 36 pins over the slew limit
behind one tied inverter. The trial route of every step with frozen nets
(run slice-13-eco-route) mended all three, and sign-off's routing check
then found four corner spacing violations between new wires and frozen
ones, which the router does not check against frozen shapes.

The route session now runs its own corner check after each route. It
finds the frozen nets that a routed net faces corner to corner closer
than the technology LEF's convex corner spacing (``ECO_CORNER_SPACING``),
and routes the routed nets and those nets again, in a session of its
own, with every other net frozen, up to ``ECO_CORNER_ROUNDS`` (3) times.
On the trial's database the check, given each of the three new nets of
sign-off's findings alone, found exactly the four pairs that sign-off
reported there (doc/slice.rst, Timing ECO).

Run
---

::

    make slice-views FLOW_CORES=6
    signoff run signoff/rau_slice.toml -j 6 --record --out build/signoff/slice-13-eco-final
    make scan-shift-slice SCAN_STAGE=6_final SCAN_JOBS=2

Two earlier attempts stopped in the second route with DRT-0218 (guide not
connected to the design) on each net found, first with their old guides
restored and then with them cleared, since the second route ran in the
same session as the first. The third attempt, with a session for each
route, is this run. The ECO stage took 2,277 s on six threads, 427 s of
it in the last route session; the final stage, GDS and views another
9 minutes.

From ``eco.txt``::

    before setup slow  worst    -14.3 ps, total   -0.177 ns, failing endpoints 26
    before hold  fast  worst     -6.2 ps, total   -0.006 ns, failing endpoints 1
    before clock pins over 60 ps of slew at SS 1, pins over the slew limit 36
    setup margin 5 ps, threshold swaps 19, endpoints left short 0
    hold margin 6 ps, delay cells 13, endpoints left short 0
    tied cells 87 left, folded 1 over 320 ps of slew
    clock slew limit 60 ps at SS, clock pins moved 1
    cells new or resized 14, cells moved by legalization 0, nets rerouted 29
    corner check after route 1: 29 nets routed, 4 frozen nets closer than the corner spacing
      M2: u_control/u_line_buffer/_02676_ and u_control/u_line_buffer/_02692_, gaps 0.003 and 0.018 um at 11.147 217.026 um
      M2: u_control/u_line_buffer/_07612_ and u_control/u_line_buffer/_02692_, gaps 0.003 and 0.018 um at 12.991 218.502 um
      M3: u_control/u_pending/_03431_ and u_control/u_pending/_03373_, gaps 0.018 and 0.003 um at 63.108 228.901 um
      M3: u_control/u_pending/table_entry\[20\].load_here and u_control/u_pending/_03373_, gaps 0.018 and 0.002 um at 63.882 252.319 um
    route 2: 33 nets
    corner check after route 2: 33 nets routed, 2 frozen nets closer than the corner spacing
      M3: u_control/u_line_buffer/line_copy\[10\].state_q\[0\] and u_control/u_line_buffer/_07612_, gaps 0.018 and 0.003 um at 12.078 227.713 um
      M2: u_control/u_pending/_02746_ and u_control/u_pending/_03373_, gaps 0.003 and 0.018 um at 64.039 252.324 um
    route 3: 35 nets
    corner check after route 3: 35 nets routed, 1 frozen nets closer than the corner spacing
      M3: u_control/u_pending/finished\[32\] and u_control/u_pending/table_entry\[20\].load_here, gaps 0.018 and 0.003 um at 68.562 237.937 um
    route 4: 36 nets
    corner check after route 4: 36 nets routed, 0 frozen nets closer than the corner spacing
    nets frozen 58197, nets routed 36, route time 427 s
    detailed route violations 0
    after  setup slow  worst     -6.8 ps, total   -0.010 ns, failing endpoints 3
    after  hold  fast  worst      0.8 ps, total    0.000 ns, failing endpoints 0
    after  clock pins over 60 ps of slew at SS 0, pins over the slew limit 0

The first route's four findings are the four pairs that sign-off's routing
check found on the trial's database, so the check is seen to fail on that
input. Each later route made fewer, and the fourth, the last that the
setting allows, made none. Each route's detailed router ended with 0
violations (35, 43, 46 and 47 after its first pass).

The final report (``slice_final.txt``)::

    hold   fast  worst      0.8 ps, total       0.0 ns
    clock  slow  registers 10322, arrival mean 351.0 ps, from 320.7 to 378.2 ps
    Design area 13657 um^2 55% utilization.
    router violations: 0
    antenna violations: 0

The scan shift simulation on the final netlist passed::

    Shifting 4 chains for 5178 cycles, longest chain 2581 flops
    PASS chain 0: 2580 flops, 2598 bits out as shifted in
    PASS chain 1: 2581 flops, 2597 bits out as shifted in
    PASS chain 2: 2580 flops, 2598 bits out as shifted in
    PASS chain 3: 2581 flops, 2597 bits out as shifted in
    SCAN SHIFT PASS: 4 chains

The final report's setup line (-705.7 ps) times the shift paths at the functional clock,
since the flow's SDC leaves ``scan_en`` free; sign-off times each mode
with its own constraints.

While the ECO's route sessions ran, the kernel killed a detailed route of
the top that ran beside them for lack of memory (doc/slice.rst, Timing
ECO).

Sign-off
--------

The full run took 44 minutes on six jobs and ended in SIGNOFF PASS, the
slice's first. Its summary, notes left out::

    PASS  lvs          7 of 7 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 377 s
    PASS  slack        36 of 36 items passed, 384 s
    PASS  clocks       10 of 10 items passed, 949 s
    PASS  routing      6 of 6 items passed, 1365 s
    PASS  power        3 of 3 items passed, 1802 s
    PASS  ir           2 of 2 items passed, 2008 s
    PASS  gatesim      24 of 24 items passed, 2017 s
    PASS  drc          3 of 3 items passed, 2191 s
    PASS  mutants      2 of 2 items passed, 2300 s
    PASS  rtl          7 of 7 items passed, 2641 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=16.28 period_ns=1 setup_slack_ns=0.004141 hold_slack_ns=0.000842 timed_endpoints=45161 ...
    SIGNOFF PASS rau_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From its items::

    setup/func/SS 0.004141 ns, u_link_rx/beat_data_q[44]$_DFF_P_/QN to u_control/u_wait_list/park_count_q[5]$_SDFFE_PN0P_/D
    hold/func/FF  0.000842 ns, u_control/u_line_buffer/line_copy[20].state_q[1]$_DFF_P_/QN to u_control/u_line_buffer/writeback_match_q[18]$_DFFE_PP_/SI
    slew/func/TT  44.088 ps (at most 60), u_control/u_line_buffer/line_copy[7].node_q[3]$_DFFE_PP_/CLK; 0 of 10322 pins over
    slew/func/SS  0 pins over; worst u_control/u_line_buffer/_14824_/A2 0.2936 ns (at most 0.32)
    drop/VSS      0.50317 % (at most 0.8), 3.17 mV at u_control/u_wait_list/u_sram/u_ram
    drop/VDD      0.47698 % (at most 0.8), 3.01 mV at u_control/u_wait_list/u_sram/u_ram

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run slice-13-eco (threshold swaps alone)
     - this run
   * - setup at SS
     - +5.9 ps
     - +4.1 ps
   * - hold at FF, both modes
     - -6.2 ps, 1 endpoint
     - +0.84 ps
   * - clock slew at TT
     - 70.3 ps at 1 pin
     - 44.1 ps
   * - pins over the slew limit, SS and TT
     - 36
     - 0
   * - static drop, VSS and VDD
     - 0.50%, 0.48%
     - 0.50%, 0.48%
   * - power at SS, workload
     - 16.28 mW
     - 16.28 mW
   * - verdict
     - OPEN
     - PASS

The three rows of ``signoff/pending`` that held the misses of run
slice-13-eco were taken out before the run, and ``runs/signoff.csv``
now holds this run's figures.

Hold at FF passes by 0.84 ps, and setup at SS by 4.1 ps. The flow's own
timing after the ECO read -6.8 ps of setup at 3 endpoints where sign-off
reads +4.1 ps. Sign-off's notes on closing (``signoff help closing``,
ASAP7 at 20,000 cells and more) report hold inside a block 4 to 6 ps
worse in flat timing than in the block alone. Flat timing has not been
run on this slice, so its hold margin may not hold at the top; the README
lists this.

.. image:: slice-13-eco-final.png
