Top run 21: the first detailed route, GDS and sign-off of the top
=================================================================

This run was to take the route stage's global route of run top-19-groute
(the tree of run top-18-cts, on the views of the routed slice of run
slice-13-route) through one pass of the detailed router, fill, the final
report and GDS, in a build of its own, and then to run part of
``signoff run`` on the result with the slice of run slice-13-eco-final.
It was meant to show where the top stands at every stage, not to close
it: the global route kept 3,415 overflow, setup -1,216.7 ps and hold at
FF -108.0 ps.

It did not get there. The detailed router's first pass ended once, and
the attempt that was to carry on to GDS was cut off at 80% of that pass
when the machine that ran it was shut down. Its build went with the
machine, so no routed database, final report, GDS, picture or sign-off
run of the top exists.

Route
-----

Each attempt ran the stage's detailed route on its own::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk \
        WORK_HOME=$PWD/build/flow_top NUM_CORES=N do-5_2_route

with fill, the final report and GDS to follow in the same way
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish``, then
``do-gds``).

.. list-table::
   :header-rows: 1

   * - attempt
     - pass bound, threads
     - what happened
   * - 1
     - 5 passes, 8 threads
     - 10% of the first pass after 16 minutes; stopped, since five
       passes would have taken most of a day
   * - 2
     - 1, 9 threads
     - killed by the kernel for lack of memory at 60% of the first pass
       (25 GB), while the slice's ECO ran four nested route sessions
       beside it (run slice-13-eco-final)
   * - 3
     - 1, 9 threads, alone
     - first pass ended after 80 minutes with 30,404 violations, peak
       29.5 GB; the router then started a second pass, since it counts
       its passes from 0 and stops after the one named, and was stopped
   * - 4
     - 0, 13 threads
     - 80% of the first pass after 68 minutes, 23,934 violations so far,
       about 27.5 GB; cut off with its machine

The stage's bound is now 0 (``DETAILED_ROUTE_END_ITERATION`` in
``flow/top/config.mk``). The violations of attempt 3 were not read by
layer or kind before it was stopped.

What it tells
-------------

- A single pass of the detailed router over the top takes 80 minutes on
  nine threads and close to 30 GB, so the top's detailed route cannot
  run beside the slice's ECO on this machine's 48 GB.
- 30,404 violations after the first pass, with 3,415 overflow left by
  the global route, say nothing yet about whether further passes would
  converge; the global route's overflow at the column's two top corners
  (run top-19-groute) is the first thing to mend before a full route.

Not run
-------

Fill, the final report, GDS, the layout picture and every check of
``signoff run`` on the top. To run them again, the slice must be rebuilt
to its hand-off views and the top from its views through the route
stage, since no build of either survived.
