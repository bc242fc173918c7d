# Acton-RAU

Acton-RAU is the remote atomic conversion unit of a scale-up NIC. Host cores
send it far atomics (fetch-and-op, swap and compare-swap, 32 or 64 bits) and
reads for ownership of lines in four remote windows. The unit owns those lines
on the coherent host link while it works on them, and turns each request into
a remote fetch-and-op, compare-swap or line read on the scale-up link. It is
built in ASAP7 at 1.0 GHz as a top level, `rau_top`, with eight hardened copies
of one pending-table slice, `rau_slice`, and 32 SRAM macros.

**State: the slice is signed off on the present RTL; the top is not signed off.**
The RTL changed at both levels for three faults seen at the ports. The
pending table has 37 entries (35 before), the smallest number at which the
workload run sustains 640 native operations per 1000 cycles with every
seed. A held snoop waits only for the operations that were pending on its
line when it arrived. A miss no longer loses cycles to the slice's send
path, to its own slice's write at the flit packer or to younger requests
of other slices. The machine was replaced again and held no layout, so
the slice was built once more from the committed files with the ECO's
slew step (run slice-19-slew): SIGNOFF PASS with 27 checks (setup +6.1 ps at SS, hold +3.9 ps at FF, no pin over the slew limit, IR drop 0.54%, power 17.85 mW). Its hand-off files are
kept in `release/` (`make slice-release`, `make slice-restore`), so that
the top can be built where the slice has not been. The top is laid out
on the present RTL and not signed off. Its last routed database (run
top-27-present) ended its detailed route with 8 violations at slice 4's
southwest corner, and sign-off on its final ended SIGNOFF FAIL: 23
checks pass and routing, LVS (the route's shorts), slack, electrical,
clocks and IR drop fail. Since then the flow has second M8 and M9 straps
over the whole die and slice clock buffers 10.8 um apart for the IR drop
(1.55% and 1.50% in static drop trials on that final, against 1.6%),
port buffers beside their pins, a scan enable branch for the slice scan
gates, rows in the channel between the two legs, lockup latches behind
the idle registers on the scan chains, and a timing repair on the route
stage's fresh global route. Run top-31-fresh builds all of these to the
route stage's global route on the rebuilt slice's routed views: setup
+0.3 ps at SS and hold +10.1 ps at FF, none failing, 230 overflow units
(27 at the corner of run top-27-present's violations), 266 pins over
the slew limit. Its detailed route, ECO, final and sign-off are not
reached (runs/top-27-present.rst, runs/top-31-fresh.rst).
`signoff/pending` lists every miss with its figure.

![Final slice](runs/slice-19-final.png)

## Targets and results

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| workload throughput, native operations | at least 640 per 1000 cycles at every seed | 656 (seeds 1 to 4 give 656 to 668, each over 20,000 cycles after 2,500 of warm-up) | bench `test=workload`, run func-top-21 |
| emulated operations (reported beside it) | none | 325 per 1000 cycles | bench `test=emulated`, run func-top-21 |
| miss to `su_req` | at most 10 cycles | 10 at worst, of 232 watched misses, 150 of them among other slices' traffic | bench `test=dr4`, run func-top-21 |
| `ENTRIES` | 24 to 48, the smallest at which the RTL sustains 640 | 37 (the transaction model alone gives 35) | sizing document |
| slice cells at synthesis | planned 48,000 (estimate 24,000) | 49,371 at 37 entries (1.5 times the plan is allowed) | `make slice-synth`, runs/slice-17-repairs |
| top cells at synthesis, slices excluded | planned 32,000 (estimate 16,000) | 46,085 (1.5 times the plan is allowed) | `make top-synth` on commit d799680 (doc/top.rst, Size and timing) |
| flops behind clock gates | at least 90% | slice 91.5% (90 late-enabled flops left out on purpose), top 94.1% | the same syntheses |
| slice utilization | 52% | 51.8% on the 92.88 um strip | `make slice-check`, ae4e2a2 |
| slice setup slack at placement, SS, 5% derate | at least -50 ps for the trial | -135 ps register to register | runs/slice-07-place |
| slice setup slack after the clock tree, SS | 0 | present RTL: -45.0 ps after the tree, -10.7 ps routed; after the ECO (21 threshold swaps for setup, 5 for slew, 40 hold delay cells), its clean route and a threshold pass of 3 setup and 1 slew swaps +6.1 ps in sign-off, hold at FF +3.9 ps | runs/slice-19-slew |
| slice clock insertion delay, SS | 180 ps (plan) | 354.3 ps in sign-off of the final slice (skew 63.3 ps, clock slew 38.5 ps); 393.7 ps mean at global route | runs/slice-19-slew |
| top setup slack, SS | 0 | present RTL: -8.0 ps after the tree (35 endpoints), +0.3 ps at the route stage's global route after its repair on the fresh route (run top-31-fresh, on views of the routed slice before its ECO); in run top-27-present -70.6 ps in sign-off of the final top without the ECO (174 endpoints), and in shift mode -478.8 ps from `scan_en` to `scan_out[20]` before the scan enable branch | runs/top-31-fresh, runs/top-27-present |
| top slice clock pins, SS | 220 ps (plan), slice-facing registers within 30 ps | 332.8 to 356.8 ps after the tree and 320.1 to 371.2 ps at the route stage's global route; slice-facing registers up to +27.3 ps (SS) and -56.6 ps (FF) off the slice registers after the tree, -48.5 ps and -70.2 ps at global route (run top-31-fresh) | runs/top-31-fresh |
| top hold, FF | 0 (10 ps margin in repair) | present RTL: +5.0 ps after the tree, +10.1 ps at FF and +11.8 ps at SS at the route stage's global route (run top-31-fresh); in sign-off of run top-27-present's final without the ECO -4.4 ps at FF and -10.1 ps at SS | runs/top-31-fresh, runs/top-27-present |
| scan chains | 4 a slice, 8 in the top, balanced within 10% | slice 2,609 to 2,610 flops a chain, shift simulation passes on the final netlist of run slice-19-slew | `make slice-check`, `make scan-shift-slice SCAN_STAGE=6_final`, runs/slice-19-slew |
| mutants caught | 85% of 30, 70% of 20 in control | slice 100% (30 of 30) and 95% (19 of 20) in control; top 93% (28 of 30) and 100% in control. The three survivors (two slice clock gate enables in the top, the slice's table load) are caught by `make check-slice-gates`, which sign-off does not count | signoff mutants, run func-slice-20 on commit 3f1cb67 and run func-top-21 on the window match's present form |
| RTL lines and branches covered | at least 90% | 100% at both levels (slice 583 lines, 369 branches; top 1,034 and 578) | signoff coverage, runs func-slice-20 and func-top-21 |
| SLVT share | at most 35% | slice 1.1% after global route (652 of 61,013 cells), 0% placed at both levels | runs/slice-13-route; `make check-threshold`, placed databases of 2f3269a |
| idle and two-slice power | at most 15% and 40% of full load | 12.2% and 34.6% on the globally routed slice, 9.3% and 32.3% after leakage recovery (estimates, placement views with ideal clocks) | `make check-power-ratio`, runs/slice-10-leakage |
| static IR drop at 1.25 times full load | 3% per rail, shared 1% slice and 2% top | slice 1.28% (VSS) on the globally routed slice, over its share, top 1.04% (estimates, with no drop read at no load); signoff's own drop on the routed slice at full load was 3.51% (VSS) against 0.8% at the wait list's SRAM in run slice-12-route and is 0.50% (VSS) and 0.48% (VDD) in run slice-13-route | `make check-ir-margin`, doc/own_checks.rst, runs/checks-01-ir-offset, runs/slice-12-route, runs/slice-13-route |
| routing, DRC, LVS, GDS, hand-off views | clean | slice: no router violation, sign-off's routing, DRC and LVS pass, GDS, LEF and Liberty at SS, TT and FF written and kept in `release/` (run slice-19-slew); top: routed on the present RTL with 8 router violations, which sign-off's routing check finds and its LVS reads as 5 shorts; GDS written, hand-off views not (run top-27-present); later tops stop at global route (run top-31-fresh) | runs/slice-19-slew, runs/top-27-present, `signoff run` slice-19 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS in run slice-19-slew on the present RTL: 27 checks pass (routing, DRC, LVS, equivalence, gate-level simulation, setup +6.1 ps at SS, hold +3.9 ps at FF, no pin over the slew limit, clock slew 38.5 ps, IR drop 0.54%, power 17.85 mW) | runs/slice-19-slew, `signoff run` slice-19 |

Figures from runs on placeholder slice views, on placement parasitics or
on the SRAM macros' typical-only model are estimates. The runs
func-slice-20 and func-top-21 are `signoff run` on the present RTL and
bench with `--only lock,design,bench,mutants,coverage` (doc/verification.rst).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the Verilog of both levels, one module per file; `rtl/sim/` holds behavioural models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model and the `ENTRIES` sizing |
| `formal/` | the Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, scan, floorplan, macro and pin placement, power grid, placement, clock tree and routing scripts on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks, the scan shift simulation and the floorplan check |
| `scripts/trials/` | trial scripts named in run records, run by hand on a run's database, outside the flow and CI |
| `scripts/eco/` | ECO scripts for a database built before the flow took their change: `top_port_net_names.tcl` renames the 34 buffered port nets of run top-27-present, whose placement ran `port_buffers.tcl` as it stood before commit 43174d1; from that commit on the placement gives them their names |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `doc/` | the specification, interface, design review, sizing, verification plan and models |
| `runs/` | run records with report excerpts and layout pictures |
| `release/` | the hardened slice's hand-off files as one archive, with a note of the commit and manifest that built them (generated by `make slice-release`) |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform. `make model` also
needs `rumur` from Debian's packages (`apt-get install rumur`).

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the function checks of both levels
(`signoff run --only lock,design,bench,mutants`), the slice through global
placement with its floorplan check and that check's failing cases,
`signoff run --early` on both levels, and the top's floorplan with its
scale-up pin check and that check's failing case. Other targets:

| target | what it does |
| --- | --- |
| `make model` | the two Murphi models, outside CI |
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-check` | the slice flow to placement, with scan, and its floorplan check |
| `make slice-cts`, `slice-route`, `slice-eco`, `slice-final`, `slice-views` | the slice's clock tree, route, timing ECO on the routed database, GDS and hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make slice-routed-views` | views of the routed slice as its results hold it (before the ECO while the ECO runs), in `build/flow_routed`, so that the top can be built on them with `TOP_SLICE_VIEWS=hardened SLICE_RESULTS=build/flow_routed/results/asap7/rau_slice/base` |
| `make slice-release`, `slice-restore` | the hardened slice's hand-off files as one archive in `release/` (written from a built slice), and that archive unpacked into the slice's results on a machine that has not built the slice, with its SPEF extracted again; the restore stops when the archive was built from other slice inputs than the present ones, unless `SLICE_RELEASE_ANY=1` |
| `make slice-groute` | the slice's global route with its repairs, to judge a change before `slice-route` goes on to detailed route |
| `make slice-ir ODB=...` | an estimate of the static drop of any slice database, fed at its M6 pins as sign-off feeds it (doc/slice.rst) |
| `make slice-leakage` | the route stage's leakage recovery on its own, on a database in the slice's results (`LEAKAGE_INPUT`) |
| `make scan-shift-slice`, `slice-chain-case` | the shift simulation through every chain, and the chain check and simulation failing on a cut chain |
| `make top-synth`, `top-floorplan`, `top-place`, `top-groute` | the top flow to a trial global route |
| `make top-check-pins`, `top-check-pins-case` | the check of the scale-up pins on the top's floorplan (alternate M3, M5 and M7 tracks within the column), and the check failing on two pins on neighbouring tracks and one outside the column |
| `make top-cts`, `top-route`, `top-final` | the top's clock tree, route and GDS |
| `make slice-picture ODB=... PNG=...`, `top-picture ODB=... PNG=...` | a layout picture of any slice or top database, such as a stopped run's (doc/slice.rst) |
| `make bench-cases` | the bench failing on fourteen faulty copies of the RTL: ten of the slice's table, hold queue and line buffer, one of the top's host receive and three of the flit packer, for its checks of held snoops and their release, of parked requests, of a request held behind an older writeback, of an atomic and a writeback of one word that match neither serial order, of the miss bound, and of the delay of `WB_DONE` with an answer close behind its acknowledgement (doc/verification.rst) |
| `make own-checks`, `own-checks-cases` | the project's own checks of the targets that `signoff` does not measure, and their failing cases (doc/own_checks.rst) |
| `make -k signoff` | every level to GDS and its views, `signoff run` on each level, then the own checks on the final databases |

Each stage is redone when the content of its inputs changes.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- The top must be closed and signed off on the present RTL. Run
  top-27-present was routed with 8 router violations at slice 4's
  southwest corner and its final top, without the ECO, failed sign-off
  (setup -70.6 ps, hold -4.4 ps at FF, slew, static IR drop 4.1% at the
  slice clock buffers by the column's south edge, one clock pin at
  84.3 ps slew at TT, the 8 violations; runs/top-27-present.rst). Run
  top-31-fresh carries every fix found since and stops at the route
  stage's global route with timing met there (230 overflow units, most
  of them single units in horizontal bands over slice 5 where the up
  links of slices 6 and 7 cross it; 266 slew violations; slice-facing
  registers up to 70.2 ps off the slice registers at FF). Next, on the
  released final slice (`make slice-restore`, then the top's targets with
  `TOP_SLICE_VIEWS=hardened`): the top from placement to its detailed
  route (about 2.6 hours on ten threads and 37 GB, which cannot run beside
  the slice's routes), the ECO, the whole-database route after it where
  the frozen route leaves violations, final and sign-off; the static drop
  of the new grid has been read only in trials on run top-27-present's
  final (1.55% against 1.6%). The top's build to its sign-off takes
  longer than one session, so it needs a build that lasts between
  sessions.
- The slice's margins are thin: setup +6.1 ps at SS and hold
  +3.9 ps at FF in sign-off (run slice-19-slew), and sign-off's notes
  on closing report hold inside a block 4 to 6 ps worse in flat timing
  than alone.
- Flat timing has not been run on routed views of both levels.
  The slice's clock insertion delay is 354 ps at SS against the plan's
  180 ps, and its final utilization 55.6% (cells and SRAMs over the core,
  sign-off of run slice-17-repairs) against 52 +- 3%. The ECO's frozen
  route leaves new wires too close to frozen ones at convex corners, and
  in run slice-17-repairs four violations on M2, so the stage routes the
  whole slice again from its guides whenever it leaves either, which costs as much as the route
  stage's detailed route (doc/slice.rst, Timing ECO).
- The top was routed once (run top-26-column, earlier RTL): its route
  stage's global route ended with 207 overflow units, 157 of them at the
  column's northwest top where slice 4's link comes down beside slice 3,
  and its detailed route with 0 violations. Its final database misses
  setup by 111.5 ps at SS, where the window match computes `slot_hit`
  from `host_req_data` in its arrival cycle and the writeback's slice
  hash does the same behind `host_wb_data`. Hold at FF misses by 50.8 ps
  and 611 pins are over the slew limit, because the ECO on the routed top
  stalled at 10 frozen-route violations and was stopped. The link
  channel between slices 3 and 4 had no supply, and the 1,392 link
  buffers' supply pins were on no net; the grid and the link buffer
  script fix both from the next floorplan on, not yet built.
- A partial sign-off of that top (started after landing, no verdict)
  passed 19 groups and failed structure (reserved port bits not listed
  under `[[allow]]`), grid, LVS (the slice cell was empty in the top's
  GDS, which the settings now merge), electrical (slew, 34 scan ports
  without a buffer), slack and clocks (one port register 62.7 ps off
  against 50 ps); its DRC and levels checks had not ended.
- How the top came to its present overflow, in short: rows in the notch
  channels for the port repeaters (run top-18-cts), resistance-aware
  layers for the wires out to the slice clock pins, which had taken M2
  and M4 and spread the pins over 169 ps (runs top-19-groute to
  top-23-capacity), slice 3 mirrored and a tenth of M4 to M7 held back
  at global route (3,415 overflow units in run top-19-groute, 1,202 in
  run top-24-hardened). A spacing rule on the clock wires, 25 rounds of
  overflow removal, the strip's register order, wider notch channels and
  moves of the host chains' buffers and registers were tried and not
  kept (runs top-20-groute, top-22-trials, top-23-capacity).
- The slice rebuilds to its views in about 5.5 hours on this machine
  (run slice-19-slew: 25 minutes to global route on eight threads, 2
  hours 11 minutes of detailed route and 2 hours 27 minutes of the ECO's
  clean route on ten, beside the top's runs), and its sign-off takes
  about 26 minutes. The rebuild repeats the earlier run exactly through
  global route; the detailed router's passes differ between runs at the
  same thread count. Where the machine is replaced, every layout is lost:
  the slice's final comes back from `release/` in a minute, the top is
  built again from the committed files.
- The order of an atomic and a later writeback of its line is free in
  the interface until the slice's table has taken the atomic, since the
  top lets a writeback pass requests that wait for slice credit to avoid
  a deadlock. The bench accepts either serial order there, and its test
  `overtake`, whose rounds end `hazards`, passes. It can tell that the
  table has taken an atomic only from the atomic's first request on
  `su_req` (doc/verification.rst).
- The slice RTL was frozen at commit 388d7a6, the RTL of its route
  (runs/rtl-freeze-slice.rst). The repairs above change it, so it is not
  frozen now, and neither is the top's RTL.
- `make signoff` has not been run to its end at either level on one
  machine.
- The slice's VSS drops 1.28% at 1.25 times full load against its 1.0%
  share, at the row ends east of the SRAM column. Power and IR drop are
  known only from placement views with ideal clocks (the slice's at
  global route), and the top's from placeholder slice views. Leakage
  recovery runs in the slice's global route stage. Sign-off's own IR
  and power figures of the routed slice are those of run slice-16-clean.
- Flat timing across the hierarchy misses by 303 ps on the top's host
  request queue to its writeback queue's bank select, and shift setup by
  88.5 ns from the placed top's `scan_en` port, at placement with ideal
  clocks (doc/own_checks.rst).
