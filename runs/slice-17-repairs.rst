Slice run 17: the repaired RTL laid out again
=============================================

The slice RTL changed for three faults seen at the ports of the unit: a
table of 37 entries (35 before), a held snoop released when the last
operation that was pending at its arrival retires, and a send path that
yields one cycle to a waiting request. This machine held no layout, so the
slice was built from an empty build, from the committed files of commit
d799680, on this machine::

    make slice-groute FLOW_CORES=8
    make slice-route FLOW_CORES=10
    make slice-eco FLOW_CORES=12

The top's function checks (run func-top-19) and the slice's (run
func-slice-19) ran beside it on four threads.

A trial first
-------------

A first build of the 37-entry table alone, before the other repairs,
missed setup at SS with ``scan_en`` low by 90.7 ps after the tree and
63.1 ps at global route, against -42.9 ps and +8.7 ps at 35 entries in
run slice-13-route. Its worst paths ran from the link receiver's request
beat through the request's line compare and the hit select into the
park count, the park head and the hold queue's valid bits::

    u_control/u_wait_list/park_count_q[6]/D   -41.9 ps (OpenSTA on 5_1_grt.odb, global route parasitics)
    u_control/u_snoop_hold/held_snoop[3].valid_q/D   -36.1 ps
    u_control/u_wait_list/park_head_q[4]/D   -25.2 ps

A snoop and a parked re-match always match the other line, so commit
a971dff gives them that compare's hit and tail alone. The trial with that
change gave -39.3 ps after the tree and -31.2 ps at global route.

Synthesis to global route
-------------------------

Synthesis through global route took 29 minutes on eight threads. From
the synthesis summary, ``slice_cts.txt`` and the stage logs, with setup
read with ``scan_en`` low:

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - slice-13-route (35 entries)
     - this run (37 entries)
   * - cells after synthesis
     - 48,623
     - 49,371 (10,439 flops, 91.5% behind gates)
   * - worst setup after the tree
     - -42.9 ps
     - -45.0 ps, total -0.6 ns
   * - hold buffers after the tree, worst hold at FF
     - 1,836, +3.9 ps
     - 2,088, +4.0 ps
   * - worst setup at global route, after leakage recovery
     - +8.7 ps
     - -19.0 ps, total -0.02 ns
   * - worst hold at FF at global route
     - -1.3 ps
     - +1.4 ps
   * - register clock arrival after global route, mean
     - 389.7 ps
     - 393.7 ps (365.5 to 423.5 ps)
   * - global route usage, overflow
     - 50.53%, 0
     - 51.40%, 0
   * - SLVT cells
     - 652
     - 1,041

Read again with OpenSTA on the globally routed database, only two
endpoints fail: the reset input register behind ``rst_n`` (-19.6 ps, a
port budget path) and one clock gate enable in the pending table
(-5.0 ps). The table's compares no longer reach the park count or the
hold queue.

Detailed route
--------------

The detailed route took 1 hour 56 minutes on ten threads at 25.2 GB peak
(1 hour 40 minutes on eleven threads in run slice-15-rebuild). Its
violations after each pass were 20,968, 3,201, 2,249, 135 and 0, and the
antenna check found no pin or net violation. Fill cells followed.

.. image:: slice-17-repairs.png

The picture is the routed slice.

ECO
---

The ECO's first session read the routed slice in the flow's extraction
(from ``5_4_eco.log``)::

    before setup slow  worst    -19.1 ps, total   -0.057 ns, failing endpoints 9
    before hold  fast  worst      3.1 ps, total    0.000 ns, failing endpoints 0
    before clock pins over 60 ps of slew at SS 0, pins over the slew limit 95
    Setup: 15 cells swapped to a faster twin, 0 endpoints left short of 5 ps with no cell left to swap
    35 cells new or resized, 15 threshold swaps
    Corner check: 66 routed nets against the rest, 133391 rectangle pairs compared
    Warning: 7 frozen nets left closer than the corner spacing (ECO_CORNER_KEEP)
    Detailed route violations after the ECO: 4
    Error: eco.tcl, 211 the ECO left 4 detailed route violations

Its frozen route left four violations at one place on M2 (x 35.545 um,
y 168.61 um, one metal spacing and three end-of-line keep-outs), so the
stage stopped with ``eco_failed.odb``. Run slice-16-clean met the same
kind of finding with the ECO's clean route, which routes every signal
wire again from its guides and took 1 hour 51 minutes there. It was not
started, because it could not end within this session.

ECO, second attempt
-------------------

Commit 6670103 sends the router's own violations after the frozen route to
the clean route when ``ECO_CORNER_KEEP`` is set, as the corner findings
already went. The stage was run again from the routed slice on eight
threads (``make slice-eco FLOW_CORES=8``), beside the top's flow. From
``eco.txt``:

.. list-table::
   :header-rows: 1

   * - session
     - setup at SS
     - hold at FF
     - pins over the slew limit
   * - routed slice (input)
     - -19.1 ps, 9 endpoints
     - +3.1 ps
     - 95
   * - ECO: 15 threshold swaps, 31 hold delay cells, frozen route of 66 nets
     - +1.1 ps
     - +5.9 ps
     - 0
   * - clean route (7 corner findings and the 4 M2 violations, every signal
       wire routed again from its guides)
     - -0.4 ps, 1 endpoint
     - +5.4 ps
     - 0
   * - setup pass: 10 threshold swaps, no wire changed
     - +5.9 ps
     - +4.9 ps
     - 0

The clean route took 2 hours 16 minutes on eight threads (8,143 s), with
21,321, 3,401, 2,213 and then 0 violations after its passes, at 24.7 GB.
``make slice-final slice-views FLOW_CORES=6`` then took 5 minutes. The
slice's LEF abstract equals the one written from the routed slice before
the ECO, which the top of run top-27-present was built on.

.. image:: slice-17-final.png

The picture is the final slice (``make slice-picture``).

Sign-off
--------

``signoff run signoff/rau_slice.toml -j 4 --record --out build/signoff/slice-17``
gave **SIGNOFF PASS**: 27 checks passed, and frozen, antenna, rebuilt,
levels, goals, faults and record had nothing to judge. It took 32 minutes
beside the top's detailed route. Figures from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-16-clean (35 entries)
     - this run (37 entries)
   * - worst setup at SS
     - +3.8 ps
     - +5.9 ps
   * - worst hold at FF
     - +1.8 ps
     - +5.5 ps
   * - clock latency at SS, skew, clock slew
     - (not noted)
     - 354.0 ps, 60.3 ps, 39.3 ps
   * - IR drop
     - 0.50%
     - 0.54% (3.37 mV)
   * - power
     - 16.28 mW
     - 17.85 mW (SRAMs 11.25 mW, clock 3.50 mW, leakage 0.99 mW)
   * - placed cells, cell area
     - (not noted)
     - 58,921, 8,994.2 um2 over a core of 24,714.8 um2
   * - mutants, control mutants, lines, branches
     - (not noted)
     - 100%, 95%, 100%, 100%

``runs/signoff.csv`` holds this run's figures for the slice.

Not run
-------

Flat timing of the final slice with a routed top has not been run. The
slice's own checks (``make own-checks``) were not run on this final.
