Top level
=========

``rau_top`` receives the host and scale-up channels, decodes the four
windows, hashes each line to one of the eight slices, and moves messages
over the narrow slice links. On the way out it merges the slices' host
responses with its own ``CFG_DONE`` and ``ERROR`` responses, and packs the
slices' scale-up requests into ``su_req`` flits. It also gates each slice
clock and carries the reset to the slices. The ports, message formats and
credit counts are those of *Acton-RAU interface*. This document describes
how the top implements them, cycle by cycle, so that you can predict what
you see at the ports.

Every input bit goes straight into a register, and the valid of its
channel only chooses which buffer takes it. Every output, the slice links
included, comes straight from a register. Wide registers are written only
through an enable, so that synthesis can gate their clocks.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``rau_top``
     - units, the eight ``rau_slice`` copies ``u_slice0`` to ``u_slice7``,
       scan wiring
   * - ``rau_top_host_rx``
     - receive buffers and credits of ``host_req``, ``host_wb`` and
       ``host_snp``, hashes of every buffered line, order between the
       three channels
   * - ``rau_top_rx_queue``
     - one channel's buffers, written straight from the port, and its
       credit return
   * - ``rau_top_su_rx``
     - ``su_rsp`` buffers and credits, slice number from the tag
   * - ``rau_top_config``
     - the four window registers, window match, ``CFG`` decode
   * - ``rau_top_hash``
     - slice hash of a line address
   * - ``rau_top_downlink``
     - per-slice, per-class credit counters, the two lanes, three-beat
       serialization of lines, the down-link registers
   * - ``rau_top_uplink``
     - one per slice: up-link input register, the four class buffers, up-link
       credit return
   * - ``rau_top_rsp_merge``
     - ``host_rsp`` and ``host_snprsp`` round robin and output registers,
       queue of the top's own responses
   * - ``rau_top_flit_packer``
     - ``su_req`` arbitration, pairing of halves, copying of writes, output
       register
   * - ``rau_top_clock_reset``
     - reset synchronizer, per-slice reset registers and delayed copies,
       ``idle_req`` capture, wake registers, the eight slice clock gates
   * - ``rau_top_round_robin``, ``rau_top_select``
     - round-robin pick and indexed select, shared by the units above
   * - ``rau_reset_sync``, ``rau_clock_gate``
     - wrappers of the two-stage synchronizer and of the kit clock gate
       ``ICGx1_ASAP7_75t_R``

Buffers
-------

The buffer counts are those that the interface gives for the credits. Fields
that the interface marks as reserved are not stored, and the top sends them
as zero.

.. list-table::
   :header-rows: 1

   * - storage
     - entries
     - bits each
     - flops
   * - ``host_req`` buffers
     - 4
     - 189
     - 756
   * - ``host_wb`` buffers
     - 2
     - 564
     - 1,128
   * - ``host_snp`` buffers
     - 2
     - 52
     - 104
   * - ``su_rsp`` buffers
     - 4
     - 525
     - 2,100
   * - down-link registers
     - 8
     - 227
     - 1,816
   * - up-link input registers
     - 8
     - 227
     - 1,816
   * - up-link class 0, host response
     - 8 x 3
     - 224
     - 5,376
   * - up-link class 1, snoop response
     - 8 x 1
     - 12
     - 96
   * - up-link class 2, first-issue request
     - 8 x 2
     - 208
     - 3,328
   * - up-link class 3, other request
     - 8 x 3
     - 224
     - 5,376
   * - write staging
     - 1
     - 448
     - 448
   * - ``host_rsp``, ``host_snprsp`` and ``su_req`` output registers
     - 3
     - 577, 17, 641
     - 1,235
   * - window registers
     - 4
     - 92
     - 368

The host channels use ring buffers. A transfer is written into the buffer
that the tail pointer names, and the head is read through a select. The
``su_rsp`` buffers and the up-link class 0 and class 3 buffers are chains
instead. A message enters at the far end and moves one buffer per cycle
towards the head while the next buffer is free, so they need no select but
add up to three cycles when the chain is empty. The credits always keep the
entry buffer free.

Miss path
---------

A request that misses in its slice leaves on ``su_req`` seven cycles after
it is valid on ``host_req``. The directed test of the top measures the same
seven cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - 0
     - ``host_req``
     - request valid, written into its receive buffer at the edge
   * - 1
     - top
     - head select, window match, hash, order check, down-link credit and
       lane choice, down-link register loaded
   * - 2
     - link
     - ``dn_valid`` at the slice, captured at the edge
   * - 3, 4
     - slice
     - table match and allocate, up-link register loaded
   * - 5
     - link
     - ``up_valid`` at the top, captured in the up-link input register
   * - 6
     - top
     - the request is offered from the input register, the flit is packed
       into the ``su_req`` register
   * - 7
     - ``su_req``
     - flit valid

Three cycles are spare against the limit of ten. Under the conditions that
the interface states for the limit, the following can still use them:

- an older writeback or snoop for the same slice, which goes first (see
  Order of the host channels), and its beats;
- a remote response to the same slice in cycle 1;
- a snoop that is older, or arrives in the same cycle, on the request lane;
- more than one other first-issue request at the packer, since a flit
  takes two;
- class 3 leading the flit with a write, which holds ``su_req`` for the
  write's last cycle, or leading with a request of the same slice.

Other latencies, from the cycle in which the message is valid, with
credits available and no other traffic:

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - ``CFG`` or ``ERROR`` response on ``host_rsp`` after its request
     - 3
   * - ``su_rsp`` to ``dn_valid`` at the slice
     - 5
   * - host response beat on the up-link to ``host_rsp_valid``
     - 5
   * - line on the up-link, last beat to ``host_rsp_valid``
     - 5
   * - write on the up-link, last beat to ``su_req_valid``
     - 5

Order of the host channels
--------------------------

Each channel leaves the top in order, so a request that waits for its
slice stops the requests behind it. Between channels, a request is sent to
a slice only after every older writeback and snoop for that slice. Messages
that arrive in one cycle count as snoop first, then writeback, then
request, which is the order in which the slice's table takes them. So a
writeback or a snoop that arrives before a request to the same line always
reaches the slice first.

Writebacks and snoops never wait for a request. A request can depend on
them, because a writeback frees the line copy that a parked ``RFO`` needs,
so holding them behind a request that waits for slice credit could stop
the slice. A writeback or snoop can therefore overtake an older request
that is still waiting in the top. When a writeback and a snoop meet on one
slice link, the older goes first. Messages for different slices are not
ordered against each other.

``rau_top_host_rx`` keeps one bit for every pair of buffers of two
channels, set when the first holds the older message. The bits of a buffer
are formed in the cycle after it is written.

Slice links
-----------

Each slice link carries at most one beat per cycle. Two lanes feed the
eight links, and each lane carries one beat per cycle:

.. list-table::
   :header-rows: 1

   * - lane
     - sources
     - rule
   * - line
     - remote responses, writebacks
     - a remote response always goes first
   * - host
     - requests, snoops
     - the older head goes first, the snoop when both arrived in one cycle
   * - link
     - both lanes
     - a remote response takes the link, else the older of the two lanes'
       messages

A line (a writeback, or a remote response to ``READ``) takes three beats,
one per cycle in which it wins its lane and has a class credit. A remote
response is sent to the slice that tag bits 12:10 of ``su_rsp_data`` name.
The top counts each slice's buffers per class, from the pulses on
``dn_credit``, and sends a beat only with a credit of its class.

The up-link side grants 3, 1, 2 and 3 beats for classes 0 to 3 and returns
one credit per freed beat. A first-issue request (class 2) is offered to
the packer from the input register in its arrival cycle when its buffer is
empty, otherwise from the buffer.

Response merge
--------------

The nine sources of ``host_rsp`` (the eight slices and the top's own
responses) take turns in round-robin order. A source is ready when its
whole message is in the top. A single-beat response leaves in one cycle. A
line is copied into the output register one beat per cycle, its slice is
held for the two beats after the first, and ``host_rsp_valid`` rises with
the last beat, so ``host_rsp`` moves at most one line every three cycles.
The host credit is taken when the line starts. The top's own responses
wait in a two-entry queue. When it is full, a ``CFG`` packet or a request
that gets ``ERROR`` waits at the head of ``host_req``.

``host_snprsp`` takes the slices' snoop responses in round-robin order, one
per cycle with a credit.

Flit packer
-----------

Each slice offers the packer one request per cycle: its first-issue
request, or its class 3 request when it has no first-issue request or
class 3 has the turn. The packer then fills the flit:

1. The first offer in round-robin order leads the flit in half 0.
   First-issue requests lead, unless class 3 has been passed over in three
   flits that were sent while it had a request ready. Class 3 then leads
   the next flit, and it also leads when no first-issue request is offered.
2. Any other offer from another slice that is a single request (an atomic,
   ``CAS`` or ``READ``) fills half 1, first-issue requests first. The packer
   never waits for a partner, and a flit with one request has half 1 zero.
3. A ``WRITE`` takes the whole flit. Its three beats are copied over three
   cycles into a staging register, and the flit leaves in the third. In the
   first two cycles other requests still leave, one per flit, and no second
   write starts.

Two requests of one slice never share a flit, because a slice offers one.
A flit needs one ``su_req`` credit, and a write takes its credit when the
copy starts.

Clock gating
------------

Each slice clock has its own gate beside the root, in ``rau_top_clock_reset``.
The enable comes from registers only:

.. list-table::
   :header-rows: 1

   * - term
     - opens the gate while
   * - delayed reset copy
     - the copy is low, which forces the gate open for every edge up to
       edge 3
   * - captured ``idle_req``
     - the slice's ``idle_req`` of the previous cycle was low
   * - wake register
     - the down-link register of the slice was loaded in this cycle or in
       one of the two before
   * - test enable of the cell
     - ``scan_en`` or ``test_mode`` is high

When a slice raises ``idle_req`` at an edge, it still gets the next edge,
and the gate stops the one after. A beat sent to a gated slice gets the
three edges that the slice needs to capture it and lower ``idle_req``. The
slice must therefore raise ``idle_req`` only when no output pulse is
pending, so that the extra edge clears its outputs.

Reset
-----

Edge 0 is the first edge at which ``rst_n`` is sampled high, and cycle
``n`` follows edge ``n``. While ``rst_n`` is low, the synchronizer holds
every top register in reset, the slice reset registers are low and the
slice gates are open. One cycle of low ``rst_n`` is enough, because the
synchronizer and the reset registers then hold the top in reset through
edge 1 and the slices through edge 3.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - first synchronizer stage set
   * - 1
     - second stage set, the top's reset is released in cycle 1
   * - 2
     - top logic leaves reset, the slice reset registers rise, first
       credit pulses on ``host_req_credit``, ``host_wb_credit``,
       ``host_snp_credit`` and ``su_rsp_credit``
   * - 3
     - the slices' own reset registers and the top's delayed copies rise,
       partner credit pulses of cycle 2 are captured
   * - 4
     - slice logic leaves reset, first up-link credit pulses, first
       down-link credit pulses from the slices
   * - 6
     - the slices' first down-link credits are counted in the top
   * - 7
     - first possible load of a down-link register

.. list-table::
   :header-rows: 1

   * - credit output
     - pulses after reset, in cycles
   * - ``host_req_credit``
     - 2, 3, 4, 5
   * - ``host_wb_credit``
     - 2, 3
   * - ``host_snp_credit``
     - 2, 3
   * - ``su_rsp_credit``
     - 2, 3, 4, 5
   * - ``up_credit`` of each slice, classes 0 to 3
     - 4 to 6, 4, 4 and 5, 4 to 6

A pulse on ``host_rsp_credit``, ``host_snprsp_credit`` or ``su_req_credit``
counts from cycle 2 on. Pulses in earlier cycles are lost, because their
input registers stay in reset one cycle longer than the rest of the top.
The host may send from cycle 3, and the top holds the message in its
buffer until the slice's down-link credits arrive. A reset drops every
buffered message and restarts all credits from zero.

Size and depth
--------------

A generic Yosys synthesis of ``rau_top`` with the slices as black boxes
(``synth -flatten``) gives the figures below. The estimate of 16,000 cells
for the top in *Acton-RAU specification* cannot hold with the buffer counts
of the interface. Those buffers and the link registers alone take about
22,000 flops, most of them in the up-link buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, generic
     - 43,892
   * - flops
     - 24,437
   * - flops with an enable
     - 24,040 (98.4%)
   * - longest path, two-input generic gates
     - 33, flit packer

The longest paths run from the slices' class 2 and class 3 buffers through
the packer's choice to ``su_req_data``. They are the first paths to check
in the top's timing reports.

Interface rules decided here
----------------------------

The interface leaves these points open. The top implements them as
follows, and the testbench can rely on them:

- Order between host channels per slice, and same-cycle order, as above.
  Writebacks and snoops may overtake a request that waits in the top.
- ``size_log2`` below 12 gives a 4 KB window, and above 47 a window over
  the whole address space.
- Opcodes 11 to 14 on ``host_req`` get ``ERROR`` from the top.
- Requests of one slice never share a flit. A ``READ`` pairs like an
  atomic. The class 3 share counts flits sent while class 3 has a request
  ready, so cycles without an ``su_req`` credit do not count.
- The seven-cycle miss path assumes, beyond the stated conditions, that no
  older writeback or snoop for the same slice is waiting in the top.
- Host writebacks and remote ``READ`` responses each move at most one line
  every three cycles, and so does ``host_rsp``.
- ``scan_out[7:0]`` is zero and ``scan_in[7:0]`` is unused until scan
  insertion stitches the top's own chains.
