Pending-table sizing
====================

Every operation that waits for the remote side holds one entry of the
pending table in its slice. The number of entries, ``ENTRIES`` of
``rau_slice``, may lie between 24 and 48, and the unit must sustain 0.64
native operations a cycle against a 400-cycle remote round trip. The value
is chosen in two steps. The transaction model first finds the smallest
value that sustains the target, and the testbench's workload run then
finds the smallest value at which the RTL does.

Entry lifetime
--------------

An operation holds its entry from the cycle in which the slice's table
allocates it to the cycle in which the table retires it, which is the
advance after the host response has left the send path. The cycles of one
miss, counted from the cycle in which the request is valid on
``host_req``, are:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - request valid on ``host_req``, captured in the input register
   * - 1
     - window decode, hash, credit check, down-link register
   * - 2
     - down-link wire, captured in the slice
   * - 3
     - tag match, entry and slot allocated
   * - 4
     - scale-up request in the up-link register
   * - 5
     - up-link wire, captured in the top
   * - 6
     - flit packer, ``su_req`` output register
   * - 7
     - ``su_req`` valid
   * - 407
     - ``su_rsp`` valid
   * - 410
     - response beat on the down-link, captured in the slice
   * - 411, 412
     - two table cycles: entry looked up and value registered, then value
       written and the entry moved to ``REPLY``
   * - 413
     - reply picked
   * - 414 to 416
     - send path S0 to S2, host response loaded into the up-link
       register, entry moved to ``NEXT``
   * - 417
     - advance, entry retired
   * - 419
     - host response beat on the up-link
   * - 422
     - ``host_rsp`` valid

An entry is therefore held for 414 cycles, 14 of them inside the unit, and
``host_rsp`` follows ``su_rsp`` by 15 cycles. A request or snoop whose
beat reaches the slice up to 6 cycles after the response beat still finds
the entry. If each slice carried exactly an eighth of the load and
``host_req`` never stopped, Little's law would set the floor at
0.64 × 414 / 8 = 33.1, or 34 entries. An RFO takes its entry a cycle
later, in cycle 4, and so does an atomic whose table cycle goes to the send
path.

The transaction model
---------------------

``model/rau_model.py`` is a cycle-approximate model of the whole unit,
written from the interface specification in Python with the standard
library alone. Each register stage and wire cycle of the table above is a
fixed delay, and each channel and slice-link class has its own credits and
receive buffers. The host sends at most one request a cycle, in order,
while it holds a credit. The top stops ``host_req`` whenever the slice of
the request at its head has no request credit, and a slice withholds that
credit while all 64 of its slots are in use.

Each slice models the pending table, the 64 slots, the parking queue, the
same-line wait list, the snoop-hold queue and the 64 line copies. Its
table takes one message a cycle in the priority order of the interface
specification. The flit packer pairs two requests in one flit and sends
first-issue requests ahead of the others. The remote side executes a
request when it arrives and answers a fixed number of cycles after its
``su_req`` cycle, one response a cycle.

The model also computes the functional results: the old value of every
atomic, per-line order of arrival, compare-swap loops and their retries,
RFO data and changed-word writebacks. During a sizing run each old value
is compared with a sequential memory that applies the requests in
``host_req`` order, and the run stops with an error on any difference.

Running the sizing
------------------

You run the sweep from the top of the repository::

    python3 model/size_entries.py

It prints a row for each value of ``ENTRIES`` as it finishes and takes
about 20 minutes on one core. The host offers a request every cycle, so
each row shows the most that the unit can carry. The requests are the ten
atomics at random, 32 and 64 bits, to random lines in one window that is
native for all of them. Each value is run with four seeds, each measured
over 100,000 cycles after 4,000 cycles of warm-up. The options
``--first``, ``--last``, ``--cycles``, ``--seeds`` and ``--round-trip``
change the sweep.

A value sustains the target only when every seed reaches 640 operations
per 1000 cycles, because the seeds differ by up to 2%.

Results
-------

In the table, *entries busy* is the mean share of entries that hold an
operation, and *host_req stalled* is the share of cycles in which the
request at the head of ``host_req`` waits for its slice.

===========  ==========================  ===========  ================  ========================
``ENTRIES``  operations per 1000 cycles  lowest seed  entries busy (%)  ``host_req`` stalled (%)
===========  ==========================  ===========  ================  ========================
24           455.2                       452.8        96.6              54.5
25           474.0                       472.2        96.6              52.6
26           492.4                       490.7        96.5              50.8
27           510.5                       508.7        96.4              48.9
28           529.3                       526.4        96.3              47.0
29           547.4                       544.9        96.2              45.2
30           565.6                       562.8        96.1              43.4
31           583.9                       581.9        96.0              41.5
32           602.4                       600.3        96.0              39.7
33           620.6                       617.7        95.9              37.9
34           638.1                       633.5        95.7              36.2
35           656.3                       653.0        95.6              34.3
36           673.9                       669.2        95.4              32.6
37           691.1                       686.4        95.3              30.9
38           709.0                       704.4        95.1              29.1
39           726.2                       721.7        94.9              27.4
40           743.4                       738.3        94.8              25.7
41           760.4                       755.8        94.6              24.0
42           777.4                       772.5        94.4              22.2
43           793.6                       788.2        94.1              20.7
44           809.2                       803.8        93.8              19.1
45           824.0                       820.0        93.5              17.6
46           837.0                       833.9        92.9              16.3
47           846.8                       843.2        92.0              15.3
48           853.4                       850.7        90.7              14.7
===========  ==========================  ===========  ================  ========================

The smallest value that sustains 0.64 operations a cycle is 35, at 656.3
operations per 1000 cycles (lowest seed 653.0). At 34 entries the mean is
638.1 and one seed reaches only 633.5. The answer lies two entries above
the floor from Little's law. Random line addresses load the slices
unevenly, and whenever one slice has used all of its slots, ``host_req``
stops for all eight. About 4% of the entry cycles are lost in this way.
Parking keeps the loss small, because a slice without a free entry still
accepts requests into its slots until all 64 are taken.

Above about 44 entries the gain per entry falls, since the table is no
longer the only limit. At 48 entries ``host_req`` still waits in about 15%
of the cycles.

Operations that the window lacks run as compare-swap loops of at least two
round trips. With the nine fetch-and-op and swap opcodes in a window that
is native for none of them, 35 entries carry 327.0 operations per 1000
cycles (lowest seed 323.1). This figure is reported beside the target and
is not held to it.

The model's return path is six cycles shorter than the RTL's. Run with
a 406-cycle round trip, which gives the model's entries the RTL's
lifetime, it carries 629.1 operations per 1000 cycles at 34 entries
(lowest seed 625.4), 646.8 at 35 (642.7), 664.3 at 36 (660.1) and 681.6 at
37 (677.7), so by the model alone the smallest value stays at 35.

Setting ``ENTRIES``
-------------------

The workload run of the testbench measures the RTL in the same way, with
four seeds from reset, each counted over 20,000 cycles after 2,500 cycles
of warm-up. Run on copies of the RTL with ``ENTRIES`` set to each value,
it gives:

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - operations per 1000 cycles, seeds 1 to 4
     - lowest seed
   * - 35
     - 623, 623, 630, 636
     - 623
   * - 36
     - 637, 641, 646, 651
     - 637
   * - 37
     - 655, 657, 663, 667
     - 655
   * - 38
     - 670, 674, 680, 682
     - 670

The RTL carries about 3% less than the model with the same lifetime. Its
table matches a parked request again only in a cycle in which no request
is ready, spends three cycles on it, and starts a new attempt only after
an entry has retired, so a slice that is driven alone with a request ready
in every cycle carries 86% of the rate that its entries allow.
``ENTRIES`` is 37, the smallest value at which every seed reaches 640.

Trial synthesis of ``rau_slice`` with the project's flow (``make
slice-synth``, with ``VERILOG_TOP_PARAMS`` set to each value) on the RTL of
the first full-size netlist gave:

.. list-table::
   :header-rows: 1

   * - ``ENTRIES``
     - cells
     - flops
     - cell area (um2)
   * - 35
     - 44,384
     - 10,008
     - 6,341
   * - 40
     - 45,646
     - 10,298
     - 6,540
   * - 48
     - 47,735
     - 10,762
     - 6,855

The count grows by about 150 cells an entry, so the choice between the
values that sustain the target costs little area. Most of the slice is
fixed storage that does not scale with the table (the 64 line-copy tags,
the link buffers and the slot free list). The present RTL synthesizes to
49,187 cells and 10,438 flops at 37 entries.

Model self-test
---------------

``model/test_model.py`` checks the model against hand-computed cases:
the slice hash, 32-bit halves and signed compares, order on one line,
the 7-cycle miss path, parking order, a lost compare-swap retried ahead of
a waiting operation, a loop that keeps its window node after a
configuration packet, RFO and changed-word writebacks, snoops, flit
pairing with the share of other requests, and dropped stale responses.
You run it with ``python3 model/test_model.py`` or ``python3 -m pytest
model``.

What the model leaves out
-------------------------

The model starts with every credit granted and every slice clock running,
so it covers neither reset nor clock gating and ``idle_req``. A message
that frees several beats returns their credits together rather than one
pulse a cycle. An entry frees when the slice takes the remote response,
six cycles before the RTL's retires, and a parked request is matched again
as soon as an entry frees. An RFO frees its entry when the slice takes the line, not
when the last beat leaves for the host. The top's up-link buffers for
host responses and other scale-up requests hold three beats in the model
and one in the RTL, which sends a line beat by beat as credits return, so
lines move faster in the model. The host and the remote side
accept every response at once and never hold back credits. The figures
above are therefore an estimate of what the RTL will reach, and the
workload run of the testbench measures the real one.
