Slice run 19: the slice rebuilt with the ECO's slew step
=========================================================

The machine was replaced again and held no build, so the slice was built
once more from an empty build, on the present RTL, from the committed
files of commit f091ebc for synthesis through the route and of commit
5d9b479 for the ECO on (the later commits change only the top's files,
the views of the routed slice and the release targets). The one change to
the slice's flow since run slice-18-rebuild is the ECO's slew step (commit
f091ebc): it swaps the driver of each pin over its slew limit at SS to its
faster threshold twin, which keeps every wire, in the ECO's first session
and in the threshold pass after the clean route, and a database that
meets timing but not slew is no longer copied unchanged. Commands::

    make slice-groute FLOW_CORES=8
    make slice-route FLOW_CORES=10
    make slice-eco FLOW_CORES=10
    make slice-final slice-views FLOW_CORES=6

Synthesis to global route
-------------------------

Synthesis through the global route stage took 25 minutes on eight
threads, beside the top's placeholder trial on four. Every figure of
``slice_groute.txt`` equals run slice-18-rebuild's: hold at FF +1.4 ps,
register clock arrival at SS 393.7 ps mean (365.5 to 423.5 ps), global
route usage 51.40% with no overflow.

Detailed route
--------------

The detailed route took 2 hours 11 minutes on ten threads (25.5 GB peak),
beside the top's trials on three and four threads. Its violations after
each pass were 21,010, 3,244, 2,357, 82, 11, 11, 0 and 0 (run
slice-18-rebuild: 21,005, 3,172, 2,396, 108, 5, 3, 3 and 0), so the
route differs from run slice-18-rebuild's from its first pass on, on the
same global route and the same thread count.

ECO
---

From ``eco.txt``, the ECO's first session (7 minutes):

.. list-table::
   :header-rows: 1

   * - session
     - setup at SS
     - hold at FF
     - pins over the slew limit
   * - routed slice (input)
     - -10.7 ps, 7 endpoints
     - +2.7 ps
     - 102
   * - ECO: 21 threshold swaps for setup, 5 for slew, 40 hold delay
       cells, 2 tie folds, frozen route of 82 nets (0 violations after 5
       passes)
     - -0.4 ps, 1 endpoint
     - +6.0 ps
     - 0

The slew step swapped five ``INVx1`` drivers in the pending table, which
left 46 pins over the limit on its own estimate; these hang on tied
inverters, and the tie fold after the hold step took the last of them.
The frozen route left 7 frozen nets closer than the corner spacing, so
the stage routed the whole slice again from its guides (eco_clean.tcl).

The clean route took 8,819 s (2 hours 27 minutes) on ten threads beside
the top's run on four; its violations after each pass were 21,113,
3,391, 2,384, 98, 22, 16 and 0. The threshold pass after it (4 minutes)
then made its swaps, with wires kept:

.. list-table::
   :header-rows: 1

   * - session
     - setup at SS
     - hold at FF
     - pins over the slew limit
   * - clean route, on its own extraction
     - +1.1 ps
     - +3.9 ps
     - 10
   * - threshold pass, input read again (``before``)
     - +3.4 ps
     - +3.9 ps
     - 10
   * - threshold pass: 3 swaps for setup, 1 for slew (``_18716_``,
       ``INVx1`` RVT to SLVT), no wire changed
     - +6.1 ps
     - +3.9 ps
     - 0

As in run slice-18-rebuild, the clean route, which routes every signal
wire again, brought pins over the slew limit back (10 here, 13 there);
the slew step of the threshold pass took them to none on the ECO's own
extraction.

Final, views, release and sign-off
----------------------------------

``make slice-final slice-views FLOW_CORES=6`` took 6 minutes. Beside the
sign-off, ``make slice-release`` wrote ``release/rau_slice.tar.xz``
(25.5 MB) and its note, and ``make scan-shift-slice SCAN_STAGE=6_final``
passed on the final netlist::

    PASS chain 0: 2609 flops, 2627 bits out as shifted in
    PASS chain 1: 2610 flops, 2626 bits out as shifted in
    PASS chain 2: 2610 flops, 2626 bits out as shifted in
    PASS chain 3: 2610 flops, 2626 bits out as shifted in
    SCAN SHIFT PASS: 4 chains

The restore (``make slice-restore``) was tried in a second checkout at
another path with no slice build: it unpacked the release and extracted
a SPEF equal to the built one but for its date line (44 s). It stopped,
as it should, on results that already held a final database, and on a
checkout whose slice settings had one more line (a manifest of other
inputs), and unpacked that with ``SLICE_RELEASE_ANY=1``, saying so.

The first sign-off run (``--out build/signoff/slice-19``) failed
electrical on one item alone::

    fail pending/*: nothing fails under the pending row rau_slice:electrical: remove the row

The slew limit itself held. It was stopped, the row was removed from
``signoff/pending``, and the full run was started again::

    signoff run signoff/rau_slice.toml -j 6 --record --out build/signoff/slice-19

It ended in 26 minutes with **SIGNOFF PASS rau_slice: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record**.
Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-18-rebuild
     - this run
   * - worst setup at SS / hold at FF
     - +5.0 ps / +4.4 ps
     - +6.1 ps / +3.9 ps
   * - pins over the slew limit
     - 13
     - 0
   * - clock latency at SS, skew, clock slew
     - 354.3 ps, 61.4 ps, 39.9 ps
     - 354.3 ps, 63.3 ps, 38.5 ps
   * - IR drop
     - 0.54% (3.37 mV)
     - 0.54% (3.37 mV)
   * - power
     - 17.85 mW
     - 17.85 mW (clock 3.50 mW)
   * - placed cells, cell area
     - 58,922, 8,994.3 um2
     - 58,932, 8,994.8 um2

``runs/signoff.csv`` now holds this run's figures for the slice.

Not run
-------

The project's own checks that take both levels (flat timing, IR margin,
power ratio, four-state reset) were not run on this final, since the top
has no final. Hold at FF, +3.9 ps, is below the 4 to 6 ps by which
sign-off's notes on closing find hold inside a block worse in flat timing
than alone; flat timing on routed views of both levels will tell.
