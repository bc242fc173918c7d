Slice run 15: the slice rebuilt to its views on this machine
===========================================================

The slice's hand-off views went with the machine of run
slice-13-eco-final, and run slice-14-rebuild was cut off in its detailed
route. This run rebuilt the slice from an empty build, from the
committed files of commit fa3d8e6 (slice inputs as in run
slice-13-eco-final), on this session's machine::

    make slice-groute FLOW_CORES=8
    make slice-route FLOW_CORES=11
    make slice-views FLOW_CORES=6      (ECO stopped by its corner check)
    make slice-views FLOW_CORES=8      (with ECO_CORNER_KEEP = 1)

The top's trials of run top-23-capacity ran beside it on three to four
threads until the ECO.

Synthesis to global route
-------------------------

Synthesis through global route took 26 minutes on eight threads (2 hours
30 minutes on the machine of run slice-14-rebuild). Every figure read
repeats run slice-13-route: 48,623 cells after synthesis, register clock
arrival 389.7 ps mean at SS after global route (357.7 to 425.8 ps), hold
at FF -1.3 ps at one endpoint, global route usage 50.53% with no
overflow. From ``slice_groute.txt``::

    hold   fast  worst     -1.3 ps, total      -0.0 ns
    clock  slow  registers 10322, arrival mean 389.7 ps, from 357.7 to 425.8 ps
    global route Total          2027823       1024737           50.53%             0 /  0 /  0

(Its ``setup slow`` line, -693.5 ps, is read with ``scan_en`` free;
run slice-13-route gives the flow log's +8.7 ps with ``scan_en`` low.)

Detailed route
--------------

The detailed route took 1 hour 40 minutes on eleven threads (4 hours 15
minutes in run slice-13-route), at 25.5 GB peak. Its passes did not
repeat run slice-13-route exactly:

.. list-table::
   :header-rows: 1

   * - pass
     - run slice-13-route
     - this run, violations and minutes
   * - 0
     - 21,052
     - 20,951, 17.5
   * - 1
     - 3,321
     - 3,344, 30.1
   * - 2
     - 2,414
     - 2,451, 23.2
   * - 3
     - 105
     - 157, 13.2
   * - 4
     - 11
     - 6, 5.2
   * - 5 and on
     - 0 after pass 5
     - 2, 2, then 0 after pass 7

ECO
---

The ECO's repair on the routed slice read as in run slice-13-eco-final
before its edits (setup -14.3 ps at SS at 22 endpoints, hold -5.1 ps at
FF at one) and made 22 threshold swaps and its delay cells. Its corner
check then found 7, 5, 4 and 6 frozen nets closer than the convex corner
spacing to a new wire after the four routes that ``ECO_CORNER_ROUNDS =
3`` allows, and stopped the stage (run slice-13-eco-final: 4, 2, 1, 0).
With ten rounds allowed, the fifth route's session was killed by the
kernel for lack of memory (``Out of memory: Killed process ...
openroad.bin``, 9.5 GB), since each route session waits for the one it
starts. The slice flow now keeps the last findings
(``ECO_CORNER_KEEP = 1``) for sign-off's routing check to count.

The ECO (``make slice-views FLOW_CORES=8``, 1,235 s) ended, from
``eco.txt``::

    corner check: 6 frozen nets left closer than the corner spacing after 4 routes (ECO_CORNER_KEEP), listed above
    nets frozen 58189, nets routed 43, route time 258 s
    detailed route violations 0
    after  setup slow  worst     -6.0 ps, total   -0.008 ns, failing endpoints 3
    after  hold  fast  worst      1.6 ps, total    0.000 ns, failing endpoints 0
    after  clock pins over 60 ps of slew at SS 0, pins over the slew limit 0

The final stage, GDS and the views (abstract, Liberty at SS, TT and FF,
each corner in a session of its own) followed in about 6 minutes.

.. figure:: slice-15-rebuild.png

   The routed slice after the ECO (``make slice-picture``).

Sign-off
--------

::

    signoff run signoff/rau_slice.toml -j 6 --record --out build/signoff/slice-15

took 21 minutes and ended::

    SIGNOFF FAIL rau_slice (not signed off): 25 passed; failed: routing, drc;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    FAIL  routing  rules/Corner_Spacing/M2: 1, rules/Corner_Spacing/M3: 5
                   (net10596 and u_control/u_line_buffer/net9038 at 21.701 182.691 um, ...)
    FAIL  drc      rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The six corner spacing violations are the six pairs that the ECO's
corner check listed after its fourth route. Every other check passed,
with figures close to run slice-13-eco-final (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - run slice-13-eco-final
     - this run
   * - setup slack at SS
     - +4.1 ps
     - +4.7 ps
   * - hold slack at FF
     - +0.84 ps
     - +1.6 ps
   * - clock slew at TT
     - 44.1 ps
     - 42.8 ps
   * - IR drop at full load
     - 0.503%
     - 0.503%
   * - power at SS
     - 16.28 mW
     - 16.28 mW

The ECO's own timing (-6.0 ps at SS on three endpoints) and sign-off's
(+4.7 ps) differ by about 11 ps here; run slice-13-eco-final read
-14.3 ps before its swaps against sign-off's +5.9 ps after them.

What it tells
-------------

- On this machine the slice rebuilds to its views in about 2 hours 40
  minutes (26 minutes to global route, 1 hour 40 minutes of detailed
  route, 21 minutes of ECO, 6 minutes of final stage and views), and its
  sign-off takes 21 minutes more, so the slice and the top fit one
  session together.
- The detailed router does not repeat itself exactly between machines at
  the same thread count; everything before it does.
- The ECO's corner rounds do not converge on this routed slice, and more
  rounds run out of memory because each route session waits for the
  next. The next step is a loop over route sessions from the ECO's first
  session, which keeps two alive; until then the slice is not signed
  off (pending slice_corner_spacing).

Not run
-------

Flat timing across the hierarchy was not run.

Scan shift
----------

``make scan-shift-slice SCAN_STAGE=6_final SCAN_JOBS=2`` on the final
netlist, after sign-off::

    PASS chain 0: 2580 flops, 2598 bits out as shifted in
    PASS chain 1: 2581 flops, 2597 bits out as shifted in
    PASS chain 2: 2580 flops, 2598 bits out as shifted in
    PASS chain 3: 2581 flops, 2597 bits out as shifted in
    SCAN SHIFT PASS: 4 chains
