Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second review of the plan followed
and added the cases R2-1 to R2-5. Cases found later in the layout runs are
numbered L-1 onwards. Each finding below has its fix and the
test or run that covers it. The state is open until that test or run has
passed on the current design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 14 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - DR-1
     - A gated slice gets one request. The gate opens for one edge, the
       registered ``idle_req`` still reads high, and the request sits in
       the slice's input register until more traffic arrives.
     - serious
     - A wake register per slice, set on every down-link load. The gate
       enable comes from registers only and closes only after three cycles
       without load with ``idle_req`` high. ``idle_req`` counts the input
       registers as busy and resets low.
     - bench run ``test=dr1``
     - passed (bench, e0ca99c)
   * - DR-2
     - Copies indexed by pending entry keep an RFO's entry until the
       writeback, so a host holding 33 RFO lines stops every slice. Freeing
       the entry lets a later RFO overwrite the copy.
     - serious
     - Entries free when the line leaves for the host. Copies live in a
       64-line pool and are never replaced (see R2-2 and R2-3).
     - bench run ``test=dr2``
     - passed (bench, e0ca99c)
   * - DR-3
     - Random addresses load slices unevenly, and an in-order ``host_req``
       with no parking gives 0.54 to 0.57 operations a cycle.
     - serious
     - Requests with no free entry park in their slot, in order.
       ``ENTRIES`` is sized with the reference model.
     - sizing table in the sizing document; bench run ``test=workload``
       (``ops_per_kcycle`` at least 640)
     - passed: 646 (bench, e0ca99c)
   * - DR-4
     - Writebacks to seven slices fill ``su_req``, and a miss to the
       eighth leaves in cycle 14.
     - serious
     - First-issue requests win the flit packer. Other scale-up requests
       get at least one flit in four cycles.
     - bench run ``test=dr4`` with its 10-cycle assertion
     - passed: 10 cycles at worst (bench, e0ca99c)
   * - DR-5
     - An operation that the window lacks needs two round trips, so 0.64
       cannot hold for it.
     - serious
     - The target is stated for native operations. The emulated figure is
       reported beside it.
     - bench runs ``test=workload`` and ``test=emulated``
     - passed: 646 native, 307 emulated
   * - DR-6
     - A slice holds a remote response until it has up-link credit, the
       response loop backs up into the remote side, and the unit deadlocks.
     - serious
     - A remote response is taken into its entry in one step and never
       waits for up-link credit.
     - message model; bench run ``test=dr6``
     - passed (model and bench)
   * - DR-7
     - The top leaves reset before its slices, so credits granted at once
       reach a slice in reset and are lost.
     - serious
     - The top grants a slice its credits, and ends the forced gate
       opening, from a copy of that slice's reset delayed by two cycles.
     - bench run ``test=reset``
     - passed (bench, e0ca99c)
   * - DR-8
     - After a reset in mid-traffic, late responses match reused tags.
     - serious
     - ``rst_n`` is a link reset at both partners. The remote side returns
       no response to a request from before the reset and grants credits
       only after dropping them all. The plan's epoch bit was dropped
       (R2-4). A response to an entry that is not waiting is dropped.
     - bench run ``test=reset``
     - passed (bench, e0ca99c)
   * - DR-9
     - A retry read the live window, so a compare-swap loop could move to
       another node after a configuration packet.
     - serious
     - Each request carries its window's node and native mask on the
       224-bit down-link.
     - bench run ``test=dr9``
     - passed (bench, e0ca99c)
   * - DR-10
     - The stock abstract blocks M6 over a slice, and about 4,100 planned
       wires of the top have no path.
     - serious
     - The slice abstract blocks M1 to M5 and shows only its M6 straps.
     - first top-level global route; floorplan check
     - open: the top routes over the slices on the abstract of the routed slice, which blocks M1 to M5 and shows its M6 straps, but the route stage's global route keeps 3,415 overflow, 1,772 of it at the column's northeast corner and 1,390 at its northwest top (top-19-groute; 12,922 in top-09-place on placeholder views); one pass of the detailed router left 30,404 violations (top-21-route), and no routed top exists
   * - DR-11
     - 35% SLVT leaks 3.7 mW and breaks both idle power ratios.
     - serious
     - RVT first, LVT for logic, SLVT by swap only, about 10%.
     - power runs at SS from the idle, two-slice and workload activity
     - met in estimates: SLVT share 0% at both levels; idle power 12.2% and two-slice 34.6% of full load on the globally routed slice, 9.3% and 32.3% after leakage recovery (check-power-ratio, run slice-10-leakage)
   * - DR-12
     - The 69 by 227 um strip leaves 0.141 um2 a cell at 52%.
     - serious
     - Grid and outline derived again from the trial slice area.
     - trial placement of the slice; utilization check
     - passed: strip re-derived again for the scan flops at 92.88 um wide, 51.8% placed (make slice-check on the commit that widened it)
   * - DR-13
     - Slices 2 and 3 lie 365 um from the clock root, so 150 ps of
       latency cannot be met.
     - minor
     - Target 220 ps, equal for all eight slices.
     - top-level clock tree latency report
     - open: on the rebuilt slice's views with the link buffers the slice pins are reached at 320.6 to 365.5 ps at SS after the tree and 302.0 to 347.0 ps at SS at the route stage's global route (top-25-links); on the routed slice's views the slice pins are reached at 320.1 to 347.6 ps at SS and 199.9 to 231.1 ps at FF after the tree, set by slices 2 to 4, 330 to 445 um from ``clk`` (top-18-cts), and at 339.1 to 508.5 ps at SS at the route stage's global route, where the wires out to the pins take M2 and M4 (top-19-groute); 297 to 321 ps with placeholder views in top-12-cts; on placeholder views a 2 um spacing rule on M2 to M4 for the eight wires keeps the pins within 17.3 ps of the tree's estimate at a first route (270.1 to 321.5 ps at SS against 267.4 to 418.2 ps without it), but the global router drops the rule net by net while overflow remains (GRT-0273), so it is not in the flow (top-22-trials); with the router's resistance-aware layer assignment, in the route stage since run top-23-capacity, the wires run on M6 and M7, and on the rebuilt slice's views the pins read 300.3 to 349.7 ps at SS at global route (top-24-hardened)
   * - DR-14
     - 1,230 scale-up pins on M5 and M7 alone need 120 um of edge.
     - minor
     - Pins on alternate M3, M5 and M7 tracks within the column.
     - floorplan check
     - passed: 1,220 scale-up pins, 466 on M3, 467 on M5 and 287 on M7, all on alternate tracks within the column, request west and response east of ``clk`` (``make top-check-pins`` on the top floorplan, run checks-02-top-pins); the check fails on two pins on neighbouring tracks and one west of the column (``make top-check-pins-case``)
   * - DR-15
     - A slice of 72,000 cells passes the size check while not fitting
       its strip.
     - minor
     - None. The planned cells are a ceiling. The floorplan is held by the
       utilization check at 52%.
     - utilization check in CI
     - passed: 52.9% in the slice check
   * - DR-16
     - The ``idle_req`` path to the gate had about 200 ps of slack, not
       350 ps.
     - minor
     - Budget restated at about 200 ps.
     - slack of that path in the top's and the flat timing reports
     - open: with the slice pins at about 310 ps and the slice's insertion at 376 ps, a capture register clocked 50 ps after the root would miss by about 360 ps, so the capture registers sit beside the gates on a root branch delayed to about 638 ps, and the path has 150 to 439 ps of slack at SS with placeholder views and placement parasitics (top-12-cts); flat timing not run on this tree
   * - R2-1
     - Two parked requests to one line get separate entries and run at
       the same time.
     - serious
     - A parked request is matched again when it is offered an entry, and
       every arrival parks behind any parked request.
     - pipeline model; bench run ``test=hazards``
     - passed (model and bench)
   * - R2-2
     - Two RFO responses for lines that share a direct-mapped copy index
       overwrite each other before the first is sent.
     - serious
     - An RFO reserves a free copy from a free list when it allocates.
       Copies are found by tag match.
     - pipeline model; bench run ``test=dr2``
     - passed (model and bench)
   * - R2-3
     - A writeback whose copy was replaced writes all eight words, erasing
       another node's update, and has no known destination.
     - serious
     - Copies and their node are kept until the host writes the line
       back. ``RECALL`` asks the host for a line when four or fewer copies
       are free. An RFO with no free copy waits in the slice's request
       buffer (parking it deadlocks, see M-1).
     - message model; bench run ``test=dr2``
     - passed (model and bench)
   * - R2-4
     - One epoch bit accepts a stale response after two resets, and a
       reset flop has the same value after every reset.
     - serious
     - The remote side grants ``su_req`` credits after a reset only once
       it has dropped every earlier response. No epoch bit.
     - bench run ``test=reset`` with two resets in a row
     - passed (bench, e0ca99c)
   * - R2-5
     - A miss queued behind its own slice's writeback waits up to 16
       cycles.
     - serious
     - First-issue requests have their own up-link class, and beats of
       different classes interleave in both directions.
     - bench run ``test=dr4``
     - passed (bench, e0ca99c)
   * - M-1
     - Message model: an RFO parked for want of a line copy, with the
       writeback that would free a copy parked behind it. Nothing moves.
     - serious
     - An RFO reserves its copy when it reaches the table, and with no free
       copy it stays in the request buffer with its credit held.
     - message model run ``messages_lines``; bench run ``test=dr2``
     - passed (model and bench)
   * - M-2
     - Pipeline model: a snoop held on an entry that frees in the same
       cycle is never answered.
     - serious
     - An entry advances or frees only as a table event, taken after
       writebacks and before requests.
     - pipeline model run ``pipeline_table``; bench run ``test=hazards``
     - passed (model and bench)
   * - M-3
     - Pipeline model: a request appended to an entry that frees in the
       same cycle is lost.
     - serious
     - As M-2.
     - pipeline model run ``pipeline_table``; bench run ``test=hazards``
     - passed (model and bench)
   * - M-4
     - Pipeline model: a miss queued behind an RFO that waits for a copy,
       or behind other messages for the table, leaves after more than 10
       cycles.
     - minor
     - The bound's conditions name a free copy for an RFO and no earlier
       message waiting for the slice's table.
     - pipeline model run ``pipeline_one_entry``; bench run ``test=dr4``
     - passed (model and bench)
   * - L-1
     - With the column as wide as a slice cell, its rows reach the
       channel above slices 5 to 7 only through a 9 um opening between
       the corners of slices 4 and 5, and the 1,152 host response and
       writeback wires turn there (790 of 1,360 overflow units at the
       route stage's global route, run top-25-links).
     - serious
     - The column is 32.4 um wider than a slice cell and slices 5 to 7
       sit that far east, which opens 42 um of rows between the corners.
     - route stage's global route and detailed route of the top
     - passed at the corner: no overflow there, 207 units elsewhere at
       the end of the route stage, and 0 detailed route violations (run
       top-26-column)
