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

.. image:: slice-17-repairs.png

The picture is the globally routed slice.

Detailed route
--------------

Started at 02:47 on ten threads from the global route above.

Not run
-------

The ECO on the routed slice, the final stage, the views and a sign-off
run have not been run on this RTL, and nothing of the top has been laid
out on it.
