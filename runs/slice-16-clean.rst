Slice run 16: the ECO's clean route
===================================

Run slice-15-rebuild left six corner spacing violations in the slice,
where the ECO's frozen route put new wires too close to frozen ones. This
run changed the ECO stage (commit da6e3b7) and ran it again on the routed
slice of run slice-15-rebuild, which it leaves as it was, on eleven
threads::

    make slice-views FLOW_CORES=11

The stage now keeps the findings of its first frozen route
(``ECO_CORNER_ROUNDS = 0``, ``ECO_CORNER_KEEP = 1``), and in sessions of
their own, one after the other, routes the whole slice again from its
guides with every signal wire destroyed (``eco_clean.tcl``), then makes
threshold swaps for setup alone (``ECO_STEPS = setup``). The top ran its
tree and global route beside it on four threads (run top-25-links).

ECO
---

The ECO's first session repeated run slice-15-rebuild exactly, in 8
minutes (from its ``eco.txt``)::

    before setup slow  worst    -14.3 ps, total   -0.084 ns, failing endpoints 22
    before hold  fast  worst     -5.1 ps, total   -0.005 ns, failing endpoints 1
    setup margin 5 ps, threshold swaps 22, endpoints left short 0
    hold margin 6 ps, delay cells 12, endpoints left short 0
    tied cells 87 left, folded 1 over 320 ps of slew
    clock slew limit 60 ps at SS, clock pins moved 1
    cells new or resized 13, cells moved by legalization 0, nets rerouted 27
    corner check after route 1: 27 nets routed, 7 frozen nets closer than the corner spacing
    nets frozen 58205, nets routed 27, route time 189 s
    after  setup slow  worst     -5.9 ps, total   -0.007 ns, failing endpoints 3
    after  hold  fast  worst      1.8 ps, total    0.000 ns, failing endpoints 0

Clean route
-----------

Three forms were run on the ECO's result. The first two are not in the
flow.

- Every wire in place and no net frozen (the first version of
  ``eco_clean.tcl``): the router reworked the whole slice in its first
  pass (25 minutes, 2,772 violations), and stopped 12 minutes into its
  third pass with DRT-1231 on seven scan pins (SI and SE of scan flops in
  the line buffer, the pending table and the link transmitter) for which
  it found no access point.
- Only the nets on both sides of each finding routed again, with every
  other net frozen, by hand in sessions of four to five minutes: the
  findings went from 7 to 5, 5, 1, 1, 1 and 1 over six rounds (13, 8, 9,
  2, 2 and 2 nets routed), each round's last finding against another
  frozen neighbour of the same rerouted net. The ECO's setup stayed at
  -5.9 ps throughout.
- Every signal wire destroyed (58,232 nets), every guide kept, the pin
  access computed afresh, and the flow's detailed route on the whole
  slice (``5_5_eco_clean.log``): 1 hour 51 minutes on eleven threads at
  27.0 GB peak, violations after each pass 21,111, 3,510, 2,315, 192,
  28, 4, 1, 1 and 0. The ECO's own timing of the result, on the
  constraints of the tree as built::

      clean route: nets with wires 58232 before and 58232 after, route time 6731 s, detailed route violations 0
      after  setup slow  worst     -4.6 ps, total   -0.005 ns, failing endpoints 2
      after  hold  fast  worst      1.8 ps, total    0.000 ns, failing endpoints 0

The setup pass re-read the constraints on the routed tree's mean clock
arrival, as sign-off does, found no endpoint short and copied the
database unchanged (``5_6_eco_setup.log``)::

    before setup slow  worst      3.8 ps, total    0.000 ns, failing endpoints 0
    before hold  fast  worst      1.8 ps, total    0.000 ns, failing endpoints 0
    no timing violation, database copied unchanged

The setup pass wrote a new ``eco.txt`` over the one of the first session
and the clean route; the figures above for those come from their logs.
The stage's recipe now keeps both (``eco_route.txt``, ``eco_setup.txt``,
and ``eco.txt`` as the two together).

Final stage and views took 8 minutes.

.. figure:: slice-16-clean.png

   The slice after the clean route (``make slice-picture``).

Sign-off
--------

``signoff run signoff/rau_slice.toml -j 6 --record --out
build/signoff/slice-16`` took 24 minutes beside the continuous
integration run of commit 0d34b1b, and ended in **SIGNOFF PASS
rau_slice: 27 passed** (not applicable: frozen, antenna, rebuilt,
levels, goals, faults, record). Its figures, also in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - run slice-15-rebuild
     - this run
   * - routing, drc
     - fail: 6 corner spacing violations, 4 M3.S.6
     - pass (routing 6 of 6, drc 3 of 3)
   * - setup slack, SS, functional mode
     - +4.7 ps
     - +3.8 ps
   * - hold slack, FF
     - +1.6 ps
     - +1.8 ps
   * - clock slew, clock skew
     - 42.8 ps
     - 44.0 ps, 56.5 ps
   * - static IR drop
     - 0.50%
     - 0.50% (3.17 mV)
   * - power
     - 16.28 mW
     - 16.28 mW
   * - utilization
     - 55.3%
     - 55.3%

LVS, equivalence (compared with ``scan_en`` at 0), gate-level
simulation, mutants and coverage pass as in run slice-15-rebuild.

``make scan-shift-slice SCAN_STAGE=6_final SCAN_JOBS=2`` on the final
netlist: SCAN SHIFT PASS, all four chains (2,580 and 2,581 flops).

What it tells
-------------

- The slice signs off on this machine from the committed files, as it
  did on the machine of run slice-13-eco-final.
- The clean route costs as much as the route stage's detailed route
  (1 hour 51 minutes against 1 hour 40 minutes), so the slice now takes
  about 4 hours 40 minutes from an empty build to its views on eleven
  threads.
- Margins stay thin: setup +3.8 ps, hold +1.8 ps at FF, where flat
  timing at the top reads hold inside a block 4 to 6 ps worse than the
  block alone; flat timing has not been run on these views.
