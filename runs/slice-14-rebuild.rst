Slice run 14: the slice rebuilt from an empty build on a new machine
====================================================================

The build of run slice-13-eco-final went with the machine that ran it.
This run rebuilt the slice from the committed files alone, in an empty
build on a new machine, to see whether the flow repeats its results and
how long a full rebuild takes::

    make slice-groute FLOW_CORES=8
    make slice-route FLOW_CORES=11
    make slice-eco FLOW_CORES=6        (not reached)
    make slice-views FLOW_CORES=6      (not reached)

The top's flow ran beside it on four threads until the route started.
The RTL, constraints and flow are those of commit df8e740, whose slice
inputs are the same as those of run slice-13-eco-final.

The run reached the detailed route and was cut off in the router's first
pass when its machine was shut down. Its logs and databases went with
that machine. The figures below were read off the stage logs and the
project's stage reports while the run went on, and are given as they
were read then; they cannot be read again.

Results to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - run slice-13-route
     - this run
   * - cells after synthesis
     - 48,623
     - 48,623
   * - register clock arrival after the tree, mean and range
     - 374.0 ps, 343.0 to 398.4 ps
     - 374.0 ps, 343.0 to 398.4 ps
   * - worst hold after the tree, FF and SS
     - +3.9 ps, +10.5 ps
     - +3.9 ps, +10.5 ps
   * - register clock arrival after global route, mean and range
     - 389.7 ps, 357.7 to 425.8 ps
     - 389.7 ps, 357.7 to 425.8 ps
   * - worst hold at FF after global route
     - -1.3 ps, 1 endpoint
     - -1.3 ps, 1 endpoint
   * - global route usage, overflow
     - 50.53%, 0
     - 50.53%, 0

Every figure that was read repeats exactly, at the same thread counts
as run slice-13-route (eight through global route). The flow's results
at these stages therefore rest on the committed files only, not on a
build left over from an earlier run.

Time
----

Synthesis through global route took about two and a half hours of wall
time on eight threads. The detailed route started about two and a half
hours after the run and was cut off in its first pass. Run slice-13-route
took 4 hours 15 minutes for the detailed route on eleven threads, and
the ECO, final stage, GDS, views and sign-off of run slice-13-eco-final
about 1 hour 45 minutes more. A full rebuild of the slice to sign-off
therefore takes about 8 hours 30 minutes on this machine, and the top's
rebuild on the slice's views follows after it. The detailed route's
first two passes (52 and 90 minutes in run slice-13-route) take the
most of that time.

Not run
-------

The detailed route to its end, the ECO, the final stage, GDS, the
timing views and ``signoff run``. Whether the routed slice and its
sign-off repeat exactly was not seen.
