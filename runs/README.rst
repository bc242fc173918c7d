Runs
====

Each run that decided something has a record in this folder.
``signoff.csv`` holds the figures of the last full sign-off run of each
level, written by ``signoff run --record`` (run slice-19-slew for the
slice, run top-27-present for the top). The table
gives the figures of each. Slack is the worst setup slack at the SS corner
with 5% derate and 30 ps uncertainty, TNS its total, hold the worst hold
slack at FF, and overflow the global router's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - slice-01-synth
     - slice
     - synthesis
     - not timed
     - not timed
     - not timed
     - none run
     - none run
     - 45,646 cells, 6,540 um2
   * - slice-02-floorplan
     - slice
     - detailed placement (trial strip)
     - -792
     - -871
     - not read
     - none
     - none run
     - 54.6% of 21,877 um2
   * - slice-03-place
     - slice
     - detailed placement
     - -850
     - -939
     - +0.9 (ideal clocks)
     - none
     - none run
     - 52.9% of 22,538 um2
   * - slice-04-place
     - slice
     - detailed placement
     - -1,025
     - -1,108
     - +3.1 (ideal clocks)
     - none
     - none run
     - 54.4% of 22,538 um2
   * - top-01-place
     - top
     - placement attempts
     - not read
     - not read
     - not read
     - none run
     - none run
     - stopped on floorplan faults
   * - top-02-groute
     - top
     - global route (placeholder slice views)
     - -489
     - not read
     - -16.2
     - 14,609
     - none run
     - 41,488 cells in the column, 26.1% of its rows
   * - slice-05-place
     - slice
     - detailed placement
     - -1,036
     - -1,294
     - -8.8 (ideal clocks)
     - none
     - none run
     - 52.9% of 22,538 um2
   * - slice-06-place
     - slice
     - detailed placement, scan flops stitched
     - -246 register to register, -458 from ``scan_en``
     - -105 register to register
     - +9.9 (ideal clocks)
     - none
     - none run
     - 57% (flow's figure, 12,853 um2)
   * - slice-07-place
     - slice
     - detailed placement, scan flops stitched
     - -135 register to register, -451 from ``scan_en``
     - -2.5 register to register
     - +9.1 (ideal clocks)
     - none
     - none run
     - 57% (flow's figure, 12,835 um2)
   * - slice-08-cts
     - slice
     - global route, stopped in the repair after it
     - -105 register to register, -272 at gate enables (``scan_en`` low), -763 from ``scan_en``
     - -14.0 (``scan_en`` low)
     - -9.3 (one endpoint)
     - 0
     - none run
     - 55% (flow's figure, 13,600 um2)
   * - slice-09-route
     - slice (before repipelining)
     - global route (detailed route stopped by DRT-0255)
     - -1,425
     - -6,654
     - -22.7
     - 0 (global route)
     - none run
     - 60% of 22,538 um2 (13,427 um2 of cells)
   * - top-03-place
     - top
     - global route (placeholder slice views)
     - -321
     - -631.9
     - -17.6
     - 27,819
     - none run
     - 45,759 cells at synthesis
   * - top-04-groute (r2)
     - top
     - global route (placeholder slice views)
     - -326.5 (placed -234.4)
     - -263.0 (placed -193.7)
     - not read
     - 26,454
     - none run
     - 47,251 cells at synthesis
   * - top-04-groute (r3)
     - top
     - detailed placement (placeholder slice views)
     - -284.3
     - -276.6
     - not read
     - none run
     - none run
     - 47,251 cells at synthesis
   * - top-05-cts
     - top
     - clock tree, no repair (placeholder slice views)
     - -386.8
     - -442.8
     - -138.1
     - none run
     - none run
     - 61% of the L's bounding box (sign-off's figure)
   * - top-06-route
     - top
     - global route after the tree, not ended (placeholder slice views)
     - not read
     - not read
     - not read
     - not read
     - none run
     - as top-05-cts
   * - top-07-place
     - top
     - detailed placement, 84.888 um strip (placeholder slice views)
     - -302.7
     - -442.3
     - not read
     - none run
     - none run
     - 47,251 cells at synthesis
   * - slice-10-route
     - slice
     - detailed route, stopped after three passes
     - -97.7 (global route parasitics, ``scan_en`` low)
     - -3.09
     - +9.9
     - 0 (global route)
     - 4,256 after the router's third pass (27,568 after the first)
     - 55% of the 24,715 um2 core (13,563 um2 of cells)
   * - slice-14-rebuild
     - slice
     - rebuilt from an empty build on a new machine: synthesis through global route repeat run slice-13-route exactly; cut off in the detailed route's first pass with its machine
     - as run slice-13-route (global route)
     - as run slice-13-route
     - -1.3 (global route, 1 endpoint), as run slice-13-route
     - 0 (global route, 50.53% usage)
     - none (cut off)
     - 48,623 cells after synthesis
   * - slice-13-eco-final
     - slice
     - every ECO step with the frozen-net route and the corner check (four routes), final, GDS, views and full sign-off: SIGNOFF PASS, 27 checks
     - -6.8 (flow's extraction, 3 endpoints), +4.1 (sign-off)
     - 0.00 (sign-off)
     - +0.84 (sign-off)
     - as run slice-13-route
     - 0 router violations, sign-off's routing and DRC pass
     - 8,806 um2 of cells (sign-off)
   * - slice-13-eco-route
     - slice
     - trial: every ECO step with the frozen-net route, final, GDS, sign-off of lock, routing, slack, clocks and electrical (routing FAIL on 4 corner spacing violations; the rest pass)
     - -6.8 (flow's extraction, 3 endpoints), +4.1 (sign-off)
     - not read
     - +0.8 (sign-off)
     - as run slice-13-route
     - 0 router violations, 4 corner spacing in sign-off
     - not read
   * - slice-13-eco
     - slice
     - ECO of threshold swaps on run slice-13-route's route, GDS, views and full sign-off (OPEN: slack, clocks, electrical; 24 checks pass)
     - +5.5 (flow's extraction), +5.9 (sign-off)
     - 0.00
     - -6.2 (sign-off, 1 endpoint)
     - as run slice-13-route
     - 0, kit DRC clean
     - 8,805 um2 of cells (sign-off)
   * - slice-13-route
     - slice
     - detailed route (clean after 6 passes), threshold ECO, GDS, views and full sign-off (FAIL: slack, clocks, electrical, record; 24 checks pass, DRC and LVS among them)
     - +8.7 (global route parasitics, ``scan_en`` low), -14.3 routed, -0.023 after the ECO (sign-off)
     - 0.00 (global route, after leakage recovery)
     - -1.3 (global route, 1 endpoint), -6.2 after the ECO (sign-off, 1 endpoint)
     - 0 (global route)
     - 0 after 6 passes (21,052 after the first), kit DRC clean
     - 55.3% of 24,715 um2
   * - slice-12-route
     - slice
     - detailed route (3 violations left), final, GDS, views and a full sign-off run (FAIL: routing, ir, slack, clocks, electrical); ECO stopped
     - -62.4 (global route parasitics, ``scan_en`` low), -75.8 routed before the ECO
     - -1.13 (global route, after leakage recovery)
     - -18.9 (global route, 4 endpoints)
     - 0 (global route)
     - 3 after 64 passes (20,788 after the first)
     - 55% of the 24,715 um2 core (13,713 um2 of cells)
   * - slice-11-padding
     - slice
     - detailed placement and trial global route, one site of cell padding
     - -125.5 (placement parasitics, ``scan_en`` low)
     - -7.3
     - not read
     - 0 (trial global route)
     - none run
     - 12,829 um2 of cells
   * - checks-01-ir-offset
     - both (placed databases of 2f3269a)
     - IR check only
     - not timed
     - not timed
     - not timed
     - none
     - none run
     - not read
   * - slice-10-leakage
     - slice (copy of the route stage's database)
     - global route, then leakage recovery
     - -97.7 (global route parasitics, ``scan_en`` low)
     - -3.12
     - +9.4
     - not read
     - none run
     - 13,563 um2 of cells, unchanged by the swap
   * - top-08-place
     - top
     - global route, 92.88 um strip (placeholder slice views)
     - -289.7 (placed -263.6)
     - -260.6 (placed -220.6)
     - -177.1 (ideal clocks)
     - 15,803
     - none run
     - 47,251 cells at synthesis
   * - top-09-place
     - top
     - global route (placeholder slice views)
     - -265.6 (placed -186.8)
     - -226.0 (placed -137.3)
     - -145.4 (ideal clocks)
     - 12,922
     - none run
     - 47,224 cells at synthesis
   * - top-10-cts
     - top
     - global route after the tree, stopped by GRT-0116; hold not repaired (placeholder slice views)
     - -450.2 after the tree (placed -183.2)
     - -460.8 after the tree (placed -195.0)
     - -72.4
     - 11,414
     - none run
     - 47,224 cells at synthesis, 62% of the L's bounding box (flow's figure)
   * - top-11-place
     - top
     - global route after the tree (4,966 overflow), stopped by EST-0005; hold not repaired, slice 4 mirrored (placeholder slice views)
     - -470.0 after the tree (placed -156.1, trial global route -269.7)
     - -401.8 after the tree (placed -139.0)
     - -78.9
     - 3,865 (trial global route)
     - none run
     - 47,224 cells at synthesis
   * - top-12-cts
     - top
     - clock tree on the placement of top-11-place, gate enable registers beside the gates, LVT slice chains; hold not repaired (placeholder slice views)
     - -282.5 after the tree
     - -308.2 after the tree
     - -70.3
     - none run
     - none run
     - 215,883 um2 of cells (flow's figure)
   * - top-13-cts
     - top
     - clock tree on the routed slice's views (run slice-12-route); hold not repaired
     - -424.5 after the tree
     - -363.2 after the tree
     - -149.2
     - none run
     - none run
     - 215,912 um2 of cells (flow's figure)
   * - top-14-cts
     - top
     - clock tree again on the placement of top-13-cts, slice wires estimated with the clock values, loops of chain stages, hold repaired
     - -263.9 after the tree
     - -270.5 after the tree
     - -91.0
     - none run
     - none run
     - 217,010 um2 of cells (flow's figure)
   * - top-15-cts
     - top
     - rebuilt from synthesis to the clock tree, hold repaired, setup repair off, trial global route of the placement (placeholder slice views)
     - -277.4 after the tree
     - -322.2 after the tree
     - -46.7
     - 3,411 (trial route)
     - none run
     - 216,969 um2 of cells (flow's figure)
   * - top-16-cts
     - top
     - down-link grants link by link, setup repair after the tree, port register strip on the column's east edge, trial global route of the placement (placeholder slice views)
     - -176.7 after the tree
     - -8.0 after the tree
     - -43.8
     - 2,581 (trial route)
     - none run
     - 216,681 um2 of cells (flow's figure)
   * - top-17-groute
     - top
     - route stage's global route of the tree of top-16-cts, no detailed route; port repeaters at their registers' height tried at a first route and not kept (placeholder slice views)
     - -187.6 at global route
     - -40.3 at global route
     - -54.0
     - 5,658
     - none run
     - 216,681 um2 of cells (flow's figure)
   * - top-18-cts
     - top
     - rebuilt from the routed slice's views to the clock tree, rows in the notch channels for the host port repeaters; port buffers beside their pins tried at a first route and not kept
     - -712.9 after the tree
     - -12.9 after the tree
     - -61.1
     - 52,084 (first route without rounds)
     - none run
     - 216,611 um2 of cells (flow's figure)
   * - top-19-groute
     - top
     - route stage's global route of the tree of top-18-cts, no detailed route (routed slice's views)
     - -1,216.7 at global route
     - -71.5 at global route
     - -108.0
     - 3,415
     - none run
     - 216,611 um2 of cells (flow's figure)
   * - top-20-groute
     - top
     - spacing rule for the slice clock wires: first routes without rounds of the tree of top-18-cts; the route stage's global route stopped with GRT-0229
     - not read
     - not read
     - not read
     - none (stopped)
     - none run
     - 216,611 um2 of cells (flow's figure)
   * - top-21-route
     - top
     - detailed route of the global route of top-19-groute: one pass ended (80 minutes on nine threads, 29.5 GB); the attempt to go on to GDS was cut off with its machine
     - not read
     - not read
     - not read
     - 30,404 router violations after the first pass
     - none run
     - 216,611 um2 of cells (flow's figure)
   * - top-22-trials
     - top
     - rebuilt from an empty build on placeholder slice views to the route stage's global route; trial global routes: 25 rounds, the slice clock wire rule on M2 to M4 (dropped by the router, GRT-0273), register order in the strip, wider notch channels, a street at the column's top; none kept
     - -139.2 after the tree, -261.4 at global route
     - -2.9 after the tree, -41.6 at global route
     - -46.5 after the tree, -51.6 at global route
     - 2,434 (route stage); trials 2,424 with ten rounds, 1,621 with 25
     - none run
     - 45,961 cells at synthesis
   * - top-23-capacity
     - top
     - placeholder slice views; slice 3 mirrored, a tenth of M4 to M7 held back and resistance-aware layer assignment at global route (kept), three northeast-corner trials (not kept); rebuilt to the route stage's global route
     - -132.7 after the tree, -365.9 at global route, -136.7 with resistance-aware layers
     - -2.7 after the tree, -22.7 at global route, -9.3 with resistance-aware layers
     - -65.5 after the tree, -64.9 at global route, -75.1 with resistance-aware layers
     - 926 (route stage); trials 949 to 1,201 with the capacity, 2,016 without
     - none run
     - 45,961 cells at synthesis
   * - slice-15-rebuild
     - slice
     - rebuilt from an empty build on this machine to its views (2 h 40 min) and a full sign-off run: SIGNOFF FAIL on 6 corner spacing violations left by the ECO's route, 25 checks pass
     - +4.7 (sign-off)
     - 0 (sign-off)
     - +1.6 (sign-off)
     - 0 (global route, 50.53% usage)
     - 0 router violations; sign-off: 6 corner spacing (routing), 4 M3.S.6 (drc)
     - 48,623 cells after synthesis, 8,805.66 um2 of cells (sign-off)
   * - top-24-hardened
     - top
     - on the views of the slice of run slice-15-rebuild, with the changes of run top-23-capacity, to the route stage's global route
     - -698.3 after the tree, -407.9 at global route
     - -11.1 after the tree, -11.1 at global route
     - -55.8 after the tree, -13.7 at global route
     - 1,202 (route stage)
     - none run
     - 45,961 cells at synthesis
   * - top-25-links
     - top
     - gated slice scan chains, link buffers beside the slice outputs, repair at the route stage's global route; to the route stage's global route
     - -22.3 after the tree, -21.2 at global route
     - -0.2 after the tree, -0.0 at global route
     - -99.2 after the tree, +1.6 at global route
     - 893 at the first route, 1,360 after the stage's repairs
     - none run
     - 217,449 um2 design area at global route
   * - slice-16-clean
     - slice
     - the ECO's clean route (every wire destroyed, routed again from the guides) and setup pass, final, views and a full sign-off run: SIGNOFF PASS, 27 checks
     - +3.8 (sign-off)
     - 0 (sign-off)
     - +1.8 (sign-off)
     - 0 (global route of run slice-15-rebuild)
     - 0 router violations; sign-off's routing and drc pass
     - 8,805.66 um2 of cells, utilization 55.3% (sign-off)
   * - top-26-column
     - top
     - column 32.4 um wider, slices 5 to 7 moved east; on the views of run slice-16-clean to detailed route (0 violations), final and GDS; ECO stopped
     - -63.9 after the tree, -66.3 at global route, -111.5 final
     - -1.0 after the tree, -1.1 at global route, -2.3 final
     - -78.1 after the tree, -4.8 at global route, -50.8 final
     - 207 at the end of the route stage (243 first route)
     - 0 router violations; sign-off not ended
     - 217,505 um2 design area at global route
   * - slice-17-repairs
     - slice
     - present RTL (37 entries, held-snoop release, send yield, other-line hit); synthesis to detailed route (0 violations); ECO, clean route, setup pass, final, views and a full sign-off run: SIGNOFF PASS, 27 checks
     - -45.0 after the tree, -19.0 at global route, -19.1 routed, +5.9 (sign-off)
     - -0.6 after the tree, -0.02 at global route, -0.06 routed, 0 (sign-off)
     - +4.0 after the tree, +1.4 at global route, +3.1 routed, +5.5 (sign-off)
     - 0 at global route
     - 0 router violations after the clean route; sign-off's routing and drc pass
     - 49,371 cells after synthesis, 8,994.2 um2 of cells (sign-off)
   * - slice-18-rebuild
     - slice
     - the present RTL built again on a new machine from an empty build; synthesis to detailed route (0 violations), ECO with its clean route and setup pass, final, views and a full sign-off run: SIGNOFF FAIL, 26 checks pass, electrical fails (13 pins up to 4.9 ps over the slew limit)
     - -45.0 after the tree, -19.0 at global route, -13.2 routed, +5.0 (sign-off)
     - -0.6 after the tree, -0.04 routed, 0 (sign-off)
     - +4.0 after the tree, +1.4 at global route, +2.5 routed, +4.4 (sign-off)
     - 0 at global route
     - 0 router violations after the clean route; sign-off's routing and drc pass
     - 49,371 cells after synthesis, 8,994.3 um2 of cells (sign-off)
   * - top-27-present
     - top
     - present RTL and window match, port buffers, slew repair on the fresh route, channel M7 pair; on views of the routed slice of slice-17-repairs; detailed route bounded to 36 passes (twice stopped by a session's end before, unbounded), final and GDS on the final slice's views with the port nets renamed, full sign-off (SIGNOFF FAIL, 23 checks pass; routing, lvs, slack, electrical, clocks and ir fail); ECO stopped by the out-of-memory killer, then run to its end with the scan enable branch (-427.7 ps setup from hold cells taken as repeaters, 49 frozen-route violations; not kept); overflow trials without and with moved up-link repeaters; static drop trials with moved clock buffers and a denser grid
     - -0.5 after the tree, -28.1 at global route, -70.6 final
     - -0.0 after the tree, -0.2 at global route, -2.4 final
     - -17.1 after the tree, -3.9 at global route, -4.4 final
     - 537 first route, 531 at the end of the route stage; trials 332 and 221
     - 8 router violations after 36 passes, found by sign-off's routing check
     - 217,433 um2 design area at global route
   * - top-28-spread
     - top
     - every up-link repeater outside the rows stacked in its link channel from the placement on; stopped at the route stage's repair after its first global route
     - -40.7 after placement, -183.4 after the tree
     - -0.25 after placement, -1.3 after the tree
     - -65.1 after the tree
     - 746 first route
     - none run
     - 45,232 cells at synthesis
   * - top-29-grid
     - top
     - second M8 and M9 straps over the whole die, slice clock buffers 10.8 um apart, port buffers beside their pins, scan enable branch for the slice scan gates; on the final slice's views
     - -12.3 after the tree
     - -0.1 after the tree
     - -91.8 after the tree (one scan input)
     - 493 first route
     - none run (databases lost with the machine at the route stage)
     - 217,522 um2 design area after the tree
   * - top-30-strip
     - top
     - rows in the channel between the legs for the up-link repeaters of slices 2 and 3, lockup latches behind the idle registers, and the changes of top-29-grid; placeholder trials of both; on views of the routed slice of slice-18-rebuild before its ECO; stopped at the route stage's global route
     - -33.5 after placement, -12.2 after the tree, -23.1 at global route
     - -0.5 after placement, -0.7 after the tree, -0.5 at global route
     - -4.6 after the tree, +2.5 at global route (-17.4 at SS)
     - 234 first route, 142 at the end of the route stage; placeholder trials 322 against 283
     - none run
     - 217,629 um2 design area at global route
   * - slice-19-slew
     - slice
     - the present RTL built again on a new machine from an empty build, with the ECO's slew step; synthesis to detailed route (0 violations), ECO with its clean route and threshold pass (slew 10 pins to 0), final, views, release archive, scan shift of the final netlist and a full sign-off run: SIGNOFF PASS, 27 checks
     - -45.0 after the tree, -10.7 routed, +6.1 after the ECO, +6.1 (sign-off)
     - 0 after the ECO
     - +1.4 at global route, +2.7 routed, +3.9 after the ECO, +3.9 (sign-off)
     - 0 at global route
     - 0 router violations after the clean route; sign-off's routing and drc pass
     - 49,371 cells after synthesis
   * - top-31-fresh
     - top
     - timing repair on the route stage's fresh global route, timing repair that goes on past a failed buffer insertion (placeholder trial of the tree stage); on views of the routed slice of slice-19-slew before its ECO; stopped at the route stage's global route
     - -71.8 after placement (ideal clocks), -8.0 after the tree, +0.3 at global route
     - -1.3 after placement, -0.1 after the tree, 0 at global route
     - +5.0 after the tree, +10.1 at global route (+11.8 at SS)
     - 143 first route, 230 at the end of the route stage; placeholder trial route 157
     - none run
     - 217,649 um2 design area at global route
