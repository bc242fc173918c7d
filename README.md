# Acton-RAU

Acton-RAU is the remote atomic conversion unit of a scale-up NIC. Host cores
send it far atomics (fetch-and-op, swap and compare-swap, 32 or 64 bits) and
reads for ownership of lines in four remote windows. The unit owns those lines
on the coherent host link while it works on them, and turns each request into
a remote fetch-and-op, compare-swap or line read on the scale-up link. It is
built in ASAP7 at 1.0 GHz as a top level, `rau_top`, with eight hardened copies
of one pending-table slice, `rau_slice`, and 32 SRAM macros.

**State: neither level is signed off.** Both levels are at full size
with scan. The slice was signed off once (run slice-13-eco-final, SIGNOFF
PASS, 27 checks) on a machine that has since been replaced. Rebuilt from
the committed files on this machine (run slice-15-rebuild), its full
`signoff run` ends in SIGNOFF FAIL on six corner spacing violations that
the ECO's route left (routing and drc); the other 25 checks pass, among
them LVS, equivalence, gate-level simulation, IR drop (0.50%), power
(16.28 mW), setup (+4.7 ps at SS) and hold (+1.6 ps at FF). The slice RTL
is frozen (runs/rtl-freeze-slice.rst). The top has no detailed route,
GDS or sign-off verdict. On placeholder slice views its route stage's
global route now keeps 926 overflow units, all but 219 of them at the
column's northeast corner, with setup at -136.7 ps and the slice clock
pins within 61.5 ps of each other (run top-23-capacity: slice 3
mirrored, a tenth of M4 to M7 held back, resistance-aware layers;
2,434 overflow and -261.4 ps before).
On the rebuilt slice's views the route stage's global route keeps 1,202
overflow units, with setup at -407.9 ps at slice 7's scan outputs and
-193.9 ps at its up-link capture gates, and hold at FF at -13.7 ps (run
top-24-hardened; 3,415, -1,216.7 ps and -108.0 ps in run top-19-groute).
`signoff/pending` lists every miss with its figure.

![Routed slice](runs/slice-15-rebuild.png)

## Targets and results

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| workload throughput, native operations | at least 640 per 1000 cycles | 645 | bench `test=workload`, runs func-top-15 and func-slice, again in mut-top-18 and mut-slice-18 |
| emulated operations (reported beside it) | none | 308 per 1000 cycles | bench `test=emulated`, runs func-top-15 and func-slice, again in mut-top-18 and mut-slice-18 |
| miss to `su_req` | at most 10 cycles | 10 at worst, of 68 watched misses | bench `test=dr4`, runs func-top-ot and func-slice; `test=dr4` passes in func-top-15 |
| `ENTRIES` | 24 to 48, smallest that sustains 640, nearest 24,000 cells | 35 | sizing document |
| slice cells at synthesis | planned 48,000 (estimate 24,000) | 48,623 (1.5 times the plan is allowed) | `make slice-synth`, runs/slice-12-route |
| top cells at synthesis, slices excluded | planned 32,000 (estimate 16,000) | 45,961 (1.5 times the plan is allowed) | `make top-synth`, runs/top-16-cts |
| flops behind clock gates | at least 90% | slice 91.5% (90 late-enabled flops left out on purpose), top 94.2% | the same syntheses |
| slice utilization | 52% | 51.8% on the 92.88 um strip | `make slice-check`, ae4e2a2 |
| slice setup slack at placement, SS, 5% derate | at least -50 ps for the trial | -135 ps register to register | runs/slice-07-place |
| slice setup slack after the clock tree, SS | 0 | -42.9 ps after the tree, +8.7 ps after global route and leakage recovery, -14.3 ps on the routed slice; after the routed ECO (19 threshold swaps, 13 hold delay cells, a tie fold, a clock sink move) -6.8 ps in the flow's extraction and +4.1 ps in sign-off, with hold at FF +0.84 ps | runs/slice-13-route, runs/slice-13-eco-final |
| slice clock insertion delay, SS | 180 ps (plan) | 374 ps mean after the tree (343 to 398 ps), 390 ps after global route | runs/slice-13-route |
| top setup slack, SS | at least -50 ps for the trial | routed slice's views: -712.9 ps after the tree at slice 7's scan outputs and -196.2 ps at its up-link captures, -1,216.7 ps and -612.2 ps at the route stage's global route with 3,415 overflow, no host input among the ten worst; placeholder views: -176.7 ps after the tree at the west notch inputs, -187.6 ps at global route with 5,658 overflow | runs/top-18-cts, runs/top-19-groute, runs/top-16-cts, runs/top-17-groute |
| top slice clock pins, SS | 220 ps (plan), slice-facing registers within 30 ps | 320 to 348 ps after the tree on the routed slice's views (200 to 231 ps at FF), registers up to 48 ps off at SS and 79 ps at FF; 339 to 509 ps at global route, where the wires to the pins take M2 and M4 | runs/top-18-cts, runs/top-19-groute |
| top hold after the tree, FF | 0 (10 ps margin in repair) | -61.1 ps at 3 endpoints after 9,990 hold buffers on the routed slice's views (top-18-cts), -108.0 ps at 389 endpoints at global route (top-19-groute); -43.8 ps at 9 endpoints on placeholders (top-16-cts) | runs/top-18-cts, runs/top-19-groute, runs/top-16-cts |
| scan chains | 4 a slice, 8 in the top, balanced within 10% | slice 2,580 to 2,581 flops a chain, shift simulation passes on the final netlist | `make slice-check`, `make scan-shift-slice SCAN_STAGE=6_final`, runs/slice-13-route |
| mutants caught | 85% of 30, 70% of 20 in control | slice 100% (30 of 30) and 95% (19 of 20) in control; top 93% (28 of 30) and 100% in control; the three survivors are caught by `make check-slice-gates`, which sign-off does not count; slice with `--seed 2` 93% (28 of 30) and 90% (18 of 20) | signoff mutants at both levels on the RTL and bench of d6e1288, runs mut-slice-18, mut-top-18 and seed2-slice-18 |
| RTL lines and branches covered | at least 90% | 100% at both levels (slice 576 lines, 367 branches; top 1,025 and 579) | signoff coverage at both levels on the RTL and bench of 7907023, runs cov-slice-18 and cov-top-18 |
| SLVT share | at most 35% | slice 1.1% after global route (652 of 61,013 cells), 0% placed at both levels | runs/slice-13-route; `make check-threshold`, placed databases of 2f3269a |
| idle and two-slice power | at most 15% and 40% of full load | 12.2% and 34.6% on the globally routed slice, 9.3% and 32.3% after leakage recovery (estimates, placement views with ideal clocks) | `make check-power-ratio`, runs/slice-10-leakage |
| static IR drop at 1.25 times full load | 3% per rail, shared 1% slice and 2% top | slice 1.28% (VSS) on the globally routed slice, over its share, top 1.04% (estimates, with no drop read at no load); signoff's own drop on the routed slice at full load was 3.51% (VSS) against 0.8% at the wait list's SRAM in run slice-12-route and is 0.50% (VSS) and 0.48% (VDD) in run slice-13-route | `make check-ir-margin`, doc/own_checks.rst, runs/checks-01-ir-offset, runs/slice-12-route, runs/slice-13-route |
| routing, DRC, LVS, GDS, hand-off views | clean | slice: no router violation, sign-off's routing, DRC and LVS pass, GDS, LEF and Liberty at SS, TT and FF written (run slice-13-eco-final); rebuilt on this machine, 6 corner spacing violations left by the ECO's route fail sign-off's routing and DRC, LVS passes, views written (run slice-15-rebuild); top: no routed database or GDS; one pass of the detailed router left 30,404 violations (run top-21-route) | runs/slice-13-eco-final, `signoff run` slice-13-eco-final |
| slice sign-off | SIGNOFF PASS | SIGNOFF FAIL in run slice-15-rebuild (the slice rebuilt on this machine): routing and drc fail on 6 corner spacing violations, 25 checks pass (setup +4.7 ps at SS, hold +1.6 ps at FF, IR drop 0.50%, power 16.28 mW); earlier SIGNOFF PASS in run slice-13-eco-final: 27 checks pass (routing, DRC, LVS, equivalence, gate-level simulation, setup +4.1 ps at SS, hold +0.84 ps at FF, clock slew 44.1 ps at TT, IR drop 0.50%, power 16.28 mW among them); SIGNOFF OPEN before the routed ECO (run slice-13-eco) | runs/slice-15-rebuild, runs/slice-13-eco-final, `signoff run` slice-15 and slice-13-eco-final |

Figures from runs on placeholder slice views, on placement parasitics or
on the SRAM macros' typical-only model are estimates. The runs
mut-top-18, mut-slice-18 and seed2-slice-18 are `signoff run` on this RTL
and bench with `--only lock,design,bench,mutants`, and cov-slice-18 and
cov-top-18 the same with `--only lock,design,bench,coverage` on the bench
before its recall check and its writeback behind two snoops
(doc/verification.rst). The workload figures 645 and 308 come from
func-top-15, an earlier run of the same kind on this RTL, and were printed
again by the three mutant runs.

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
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `doc/` | the specification, interface, design review, sizing, verification plan and models |
| `runs/` | run records with report excerpts and layout pictures |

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
| `make slice-groute` | the slice's global route with its repairs, to judge a change before `slice-route` goes on to detailed route |
| `make slice-ir ODB=...` | an estimate of the static drop of any slice database, fed at its M6 pins as sign-off feeds it (doc/slice.rst) |
| `make slice-leakage` | the route stage's leakage recovery on its own, on a database in the slice's results (`LEAKAGE_INPUT`) |
| `make scan-shift-slice`, `slice-chain-case` | the shift simulation through every chain, and the chain check and simulation failing on a cut chain |
| `make top-synth`, `top-floorplan`, `top-place`, `top-groute` | the top flow to a trial global route |
| `make top-check-pins`, `top-check-pins-case` | the check of the scale-up pins on the top's floorplan (alternate M3, M5 and M7 tracks within the column), and the check failing on two pins on neighbouring tracks and one outside the column |
| `make top-cts`, `top-route`, `top-final` | the top's clock tree, route and GDS |
| `make slice-picture ODB=... PNG=...`, `top-picture ODB=... PNG=...` | a layout picture of any slice or top database, such as a stopped run's (doc/slice.rst) |
| `make bench-cases` | the bench failing on five faulty copies of the slice RTL and one of the top's host receive, for its checks of held snoops, of parked requests, of a request held behind an older writeback and of an atomic and a writeback of one word that match neither serial order (doc/verification.rst) |
| `make own-checks`, `own-checks-cases` | the project's own checks of the targets that `signoff` does not measure, and their failing cases (doc/own_checks.rst) |
| `make -k signoff` | every level to GDS and its views, `signoff run` on each level, then the own checks on the final databases |

Each stage is redone when the content of its inputs changes.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- The slice rebuilt on this machine fails sign-off on six corner spacing
  violations (run slice-15-rebuild, pending slice_corner_spacing). Its
  ECO routes the changed nets with every other net frozen and then
  routes again the frozen nets that its own corner check finds too close
  to a new wire; here the findings stayed at 4 to 7 over four routes, and
  a fifth route was killed for lack of memory, since the nested route
  sessions hold the slice in memory once each (doc/slice.rst, Timing
  ECO). The flow now keeps the last findings for sign-off to count
  (`ECO_CORNER_KEEP`). Margins are thin (setup +4.7 ps at SS, hold
  +1.6 ps at FF), and sign-off's notes on closing report hold inside a
  block 4 to 6 ps worse in flat timing than alone; flat timing has not
  been run on this slice. The slice's clock insertion delay is 351 ps at
  SS in sign-off against the plan's 180 ps, and its final utilization
  55.3% against 52 +- 3%.
- On the views of the routed slice of run slice-13-route the top misses
  by 712.9 ps after its clock tree at slice 7's scan outputs, which keep
  a 500 ps outside budget, and by 196.2 ps at slice 7's up-link captures
  (run top-18-cts). The west notch inputs, which missed by 176.7 ps on
  placeholder views (run top-16-cts), are no longer among the worst,
  since the notch channels have rows for the port repeaters beside the
  pins. The route stage's global route keeps 3,415 overflow, 1,772 of it
  at the column's northeast corner on the host response wires and 1,390
  at its northwest top on the up-links of slices 3 and 4 (run
  top-19-groute, 5,658 before). There the wires from the column out to
  the slice clock pins take M2 and M4, slice 2's below its layer range,
  and the pins spread from 28 ps after the tree to 169 ps, so setup falls
  to -612 ps at slice 7's captures and hold at FF to -108 ps. The router
  keeps its clock layers for nets without a leaf, and a spacing rule that
  moved these wires to M6 at a first route stopped the stage's route with
  GRT-0229 (run top-20-groute). On M2 to M4 alone the rule holds the pins
  within 17.3 ps of the tree at a first route, but with overflow left the
  router drops it net by net (GRT-0273). Trial routes on a rebuilt top
  (run top-22-trials, placeholder views) put the overflow that ten rounds
  leave, about 2,400, in the two 10 um openings beside slice 4 over the
  column's top and where the host wires turn into the column at slice 5's
  corner; 25 rounds take it to 1,621 only by detours that cost slice 7's
  up-links 1.1 ns, and neither the strip's register order, wider notch
  channels nor a street at the column's top moved it. Raising the upper
  leg by more than 1.4 um would widen the 10.5 um channel between the
  legs past the 12 um limit. Since run top-23-capacity slice 3 is
  mirrored, the global route holds back a tenth of M4 to M7 rather than
  a quarter, and the slice clock wires take M6 and M7 by the router's
  resistance-aware layer assignment: on placeholder views the route
  stage keeps 926 overflow units, 707 of them in two 5 um squares at the
  column's northeast corner, which three trials that moved the host
  chains' buffers, repeaters and registers left unchanged.
- On this machine the slice rebuilds to its views in about 2 hours 40
  minutes, 1 hour 40 minutes of it in the detailed route on eleven
  threads, and its sign-off takes 21 minutes (run slice-15-rebuild;
  about 8.5 hours on the machine of runs slice-13-route and
  slice-14-rebuild). The rebuild repeats the earlier run exactly through
  global route; the detailed router's passes differ slightly between
  machines at the same thread count.
- The order of an atomic and a later writeback of its line is free in
  the interface until the slice's table has taken the atomic, since the
  top lets a writeback pass requests that wait for slice credit to avoid
  a deadlock. The bench accepts either serial order there, and its test
  `overtake`, whose rounds end `hazards`, passes. It can tell that the
  table has taken an atomic only from the atomic's first request on
  `su_req` (doc/verification.rst).
- The slice RTL is frozen at commit 388d7a6, the RTL of its route
  (runs/rtl-freeze-slice.rst). The top's RTL is not frozen, since slice
  7's up-link captures miss by 196 ps on the routed slice's views and a
  register stage in that link is one of the ways out (run top-18-cts).
- The top has no route, GDS or `signoff run` verdict, so `make signoff`
  has not been run to its end.
- The slice's VSS drops 1.28% at 1.25 times full load against its 1.0%
  share, at the row ends east of the SRAM column. Power and IR drop are
  known only from placement views with ideal clocks (the slice's at
  global route), and the top's from placeholder slice views. Leakage
  recovery runs in the slice's global route stage, but no detailed route
  has followed it yet.
- Flat timing across the hierarchy misses by 303 ps on the top's host
  request queue to its writeback queue's bank select, and shift setup by
  88.5 ns from the placed top's `scan_en` port, at placement with ideal
  clocks (doc/own_checks.rst).
