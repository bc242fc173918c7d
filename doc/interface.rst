Acton-RAU interface
===================

This document specifies what you see at the ports of ``rau_top`` and
``rau_slice`` and at the slice link between them. It gives every field,
the credit and reset rules, and the outcome wherever two requests can meet
on one line or one resource. The testbench and the reference model are
written from it.

Conventions
-----------

Every port is sampled on the rising edge of ``clk``. A *cycle* is the
period between two rising edges. A transfer happens in a cycle in which
its ``*_valid`` is high. Reserved fields are driven to zero and ignored on
receive.

Every channel is credit based. A sender may start a transfer only while
it holds a credit for that channel (or, on the slice link, for that
class), and spends one credit per transfer or beat. A receiver returns
one credit for each buffer it frees, as a one-cycle pulse on
``*_credit``. Credits start at zero on both sides after a reset.

Line addresses are byte address bits 47 to 6 (``line[41:0]``). Word
``i`` of a line is bits ``64*i+63`` to ``64*i``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz; scan clock (200 MHz) in shift mode
   * - ``rst_n``
     - in
     - 1
     - link reset, active low, asserted asynchronously
   * - ``host_req_valid``, ``host_req_data``
     - in
     - 1, 192
     - host requests and configuration packets
   * - ``host_req_credit``
     - out
     - 1
     - one pulse per freed request buffer
   * - ``host_wb_valid``, ``host_wb_data``
     - in
     - 1, 576
     - host writebacks
   * - ``host_wb_credit``
     - out
     - 1
     - one pulse per freed writeback buffer
   * - ``host_snp_valid``, ``host_snp_data``
     - in
     - 1, 64
     - host snoops
   * - ``host_snp_credit``
     - out
     - 1
     - one pulse per freed snoop buffer
   * - ``host_rsp_valid``, ``host_rsp_data``
     - out
     - 1, 576
     - responses to the host
   * - ``host_rsp_credit``
     - in
     - 1
     - host frees a response buffer
   * - ``host_snprsp_valid``, ``host_snprsp_data``
     - out
     - 1, 16
     - snoop responses
   * - ``host_snprsp_credit``
     - in
     - 1
     - host frees a snoop response buffer
   * - ``su_req_valid``, ``su_req_data``
     - out
     - 1, 640
     - scale-up request flits
   * - ``su_req_credit``
     - in
     - 1
     - remote side frees a flit buffer
   * - ``su_rsp_valid``, ``su_rsp_data``
     - in
     - 1, 576
     - scale-up responses
   * - ``su_rsp_credit``
     - out
     - 1
     - one pulse per freed response buffer
   * - ``test_mode``
     - in
     - 1
     - held high in every test mode; opens the eight slice clock gates
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan chains: bits 7 to 0 are the top's own chains, bits
       ``8+4k+3`` to ``8+4k`` are the four chains of slice ``k``; bits
       39 to 8 of ``scan_out`` are low, and of ``scan_in`` are not
       read, while ``scan_en`` is low

The unit's receive buffers, and so the credits that it grants after a
reset, are:

.. list-table::
   :header-rows: 1

   * - channel
     - buffers
   * - ``host_req``
     - 4
   * - ``host_wb``
     - 2
   * - ``host_snp``
     - 2
   * - ``su_rsp``
     - 4

The host and the remote side may grant any number of credits up to 31
on ``host_rsp``, ``host_snprsp`` and ``su_req``.

Reset
-----

``rst_n`` is a link reset. While it is low, the unit and both partners
clear their channel state and drop every message in flight, in both
directions. Credits start at zero on both sides. A reset also disables
every window and frees every line copy, so the host drops the lines that
it holds and sends configuration packets before any atomic or RFO.

``rst_n`` must stay low over at least one rising edge of ``clk``, also at
power-up. Only the synchronizer clears without a clock, so after a shorter
pulse the slices run on their old state while the top is in reset, and a
message from before the reset, or with undefined contents at power-up, can
leave the unit.

Number the rising edges from the first edge at which ``rst_n`` is sampled
high as edge 0, and call the cycle that follows edge ``n`` cycle ``n``.

- ``rst_n`` passes a two-stage synchronizer in the top. The top's own
  logic leaves reset at edge 2.
- Each slice gets its reset through one register in the top and one in the
  slice, so slice logic leaves reset at edge 4.
- The top grants its initial ``host_req``, ``host_wb``, ``host_snp`` and
  ``su_rsp`` credits as pulses in cycles 2, 3, 4 and 5 (the number in each
  channel's row above, one pulse a cycle on each channel).
- A partner may grant its credits from cycle 2 on. A credit pulse in an
  earlier cycle is lost.
- The host may therefore start a request, writeback or snoop in cycle 3,
  the first cycle after its first credit pulse. The unit accepts it: the
  top holds it in its receive buffer until the slice has granted its
  down-link credits (cycle 4 on, see the slice link).
- After a reset, the remote side returns no response to a request sent
  before the reset. It grants its ``su_req`` credits only once it has
  dropped all such responses. The unit keeps no reset epoch, so this rule
  of the remote side is what stops a stale response from matching a reused
  tag (also after several resets in a row). The unit also drops any
  ``su_rsp`` whose tag names an entry that is not waiting for a response,
  and returns its credit.

Host request
------------

``host_req_data`` carries an atomic, a read for ownership (RFO) or a
configuration packet.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``opcode``
   * - 4
     - ``size``: 0 for 32 bits, 1 for 64 bits
   * - 7:5
     - reserved
   * - 17:8
     - ``tag``, returned in the response
   * - 63:18
     - ``addr[47:2]``, the byte address; a 64-bit operation has
       ``addr[2]`` zero
   * - 127:64
     - ``operand``: value to add, combine or swap, or the new value of a
       compare-swap; a 32-bit operation uses bits 95:64
   * - 191:128
     - ``compare``: the expected value of a compare-swap

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - result written to memory
   * - 0
     - ``ADD``
     - old + operand
   * - 1
     - ``AND``
     - old & operand
   * - 2
     - ``OR``
     - old | operand
   * - 3
     - ``XOR``
     - old ^ operand
   * - 4
     - ``SMAX``
     - signed maximum
   * - 5
     - ``SMIN``
     - signed minimum
   * - 6
     - ``UMAX``
     - unsigned maximum
   * - 7
     - ``UMIN``
     - unsigned minimum
   * - 8
     - ``SWAP``
     - operand
   * - 9
     - ``CAS``
     - operand if old equals compare, else old
   * - 10
     - ``RFO``
     - none; the line is returned and owned by the host
   * - 15
     - ``CFG``
     - configuration packet
   * - others
     - reserved
     - answered with ``ERROR``

Every atomic returns the old value, zero-extended for 32 bits. A 32-bit
operation works on the half of the 64-bit word that ``addr[2]`` selects.
Arithmetic of a 32-bit operation wraps at 32 bits.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet with opcode ``CFG`` writes one window register. It takes effect
for every request behind it on ``host_req``, and is answered with
``CFG_DONE``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:8
     - ``tag``
   * - 65:64
     - ``window``, 0 to 3
   * - 66
     - ``enable``
   * - 75:67
     - ``native``: bit ``k`` set when the remote side executes opcode
       ``k`` (0 to 8) itself
   * - 85:76
     - ``node``, the remote node of the window
   * - 91:86
     - ``size_log2``: the window covers 2^size_log2 bytes, 12 to 47
   * - 127:92
     - ``base[47:12]``; bits below ``size_log2`` are ignored

A request hits window ``w`` when window ``w`` is enabled and
``addr[47:size_log2]`` equals ``base[47:size_log2]``. Where windows
overlap, the lowest number wins. An atomic or RFO that hits no enabled
window is answered with ``ERROR`` by the top and reaches no slice. The
remote side always executes ``CAS`` and line reads and writes.

Host writeback
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 41:0
     - ``line``
   * - 51:42
     - ``tag``
   * - 63:52
     - reserved
   * - 575:64
     - the line's data

Host snoop and snoop response
-----------------------------

.. list-table::
   :header-rows: 1

   * - bits of ``host_snp_data``
     - field
   * - 41:0
     - ``line``
   * - 51:42
     - ``tag``
   * - 63:52
     - reserved

.. list-table::
   :header-rows: 1

   * - bits of ``host_snprsp_data``
     - field
   * - 9:0
     - ``tag`` of the snoop
   * - 11:10
     - ``result``: 0 ``RSP_I`` (no operation was pending on the line), 1
       ``RSP_I_HELD`` (the snoop waited for the operations on the line)
   * - 15:12
     - reserved

Host response
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``kind``
   * - 7:4
     - reserved
   * - 17:8
     - ``tag`` of the request or writeback
   * - 59:18
     - ``line`` (``RFO_DATA``, ``WB_DONE`` and ``RECALL``; zero otherwise)
   * - 63:60
     - reserved
   * - 575:64
     - data: the line for ``RFO_DATA``; the old value in bits 127:64 for
       ``ATOMIC``; zero otherwise

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - meaning
   * - 0
     - ``ATOMIC``
     - an atomic finished; old value returned
   * - 1
     - ``RFO_DATA``
     - the host now holds the line
   * - 2
     - ``WB_DONE``
     - a writeback reached the remote node, and the line is released
   * - 3
     - ``CFG_DONE``
     - a configuration packet took effect
   * - 4
     - ``ERROR``
     - no enabled window, a reserved opcode, a writeback of a line that
       the host does not hold, or an RFO of a line that it already holds
   * - 5
     - ``RECALL``
     - the unit asks the host to write the line back soon; ``tag`` is zero

Responses come back in any order. The tag identifies them, so no two
outstanding requests or writebacks may share a tag.

Scale-up request
----------------

A ``su_req`` flit carries two atomic requests, one in each 320-bit half,
or one line write across the whole flit.

.. list-table::
   :header-rows: 1

   * - bits of a half
     - field
   * - 0
     - ``valid``
   * - 4:1
     - ``opcode``: 0 to 9 as on ``host_req``, 10 ``READ`` (a line), 11
       ``WRITE`` (a line with a word mask)
   * - 5
     - ``size``
   * - 7:6
     - reserved
   * - 16:8
     - ``tag``: slice number in bits 16:14, entry number in bits 13:8
   * - 23:17
     - reserved
   * - 33:24
     - ``node``
   * - 79:34
     - ``addr[47:2]``; a line has bits 5:2 zero
   * - 143:80
     - ``operand``
   * - 207:144
     - ``compare``
   * - 319:208
     - reserved

Half 0 is bits 319:0 and half 1 bits 639:320. A flit with one request
has it in half 0 and half 1 invalid. A 32-bit operation carries its
operand and compare in bits 31:0 of those fields. A ``READ`` has
``size``, ``operand`` and ``compare`` zero. A ``WRITE`` uses half 0's
fields 7:0, 33:0 and 79:34, the word ``mask`` in bits 87:80 and the
line's data in bits 639:128, and bits 127:88 are reserved. Only the
words whose mask bit is set are written.

Scale-up response
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``opcode`` of the request
   * - 12:4
     - ``tag`` of the request
   * - 63:13
     - reserved
   * - 575:64
     - data: the old value in bits 127:64 for an atomic or ``CAS``, in
       bits 95:64 for a 32-bit one; the line for ``READ``; zero for
       ``WRITE``

The top steers each response to the slice that the tag names.

Slice hash
----------

Every message about a line goes to slice
``s = XOR over i = 0..13 of line[3*i+2 : 3*i]``.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - the slice's gated clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's slice reset register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``dn_valid``, ``dn_class``, ``dn_data``
     - in
     - 1, 2, 224
     - down-link beat from the top
   * - ``dn_credit``
     - out
     - 4
     - one pulse per freed beat buffer, bit per class
   * - ``up_valid``, ``up_class``, ``up_data``
     - out
     - 1, 2, 224
     - up-link beat to the top
   * - ``up_credit``
     - in
     - 4
     - one pulse per freed beat buffer in the top, bit per class
   * - ``idle_req``
     - out
     - 1
     - the slice has no work; the top may stop its clock

Every slice output comes straight from a register, and every slice input
goes straight into one, so a link wire has the whole cycle.

Slice link
----------

One beat moves in each direction per cycle at most. A message has one
beat or three. Its first beat carries the header, and the header tells
the receiver how many beats follow. A message of three beats is the
576-bit or 640-bit message ``M`` cut as beat 0 ``M[223:0]``, beat 1
``M[447:224]`` and beat 2 ``M[671:448]`` (zero above the message). Beats
of different classes may interleave. Beats of one class arrive in order.

.. list-table::
   :header-rows: 1

   * - down class
     - name
     - message
     - beats
     - slice buffer (beats)
   * - 0
     - request
     - ``host_req_data`` in bits 191:0, window ``node`` in 201:192,
       ``native`` mask in 210:202
     - 1
     - 2
   * - 1
     - writeback
     - ``host_wb_data``
     - 3
     - 3
   * - 2
     - snoop
     - ``host_snp_data`` in bits 63:0
     - 1
     - 2
   * - 3
     - remote response
     - ``su_rsp_data``; three beats for ``READ``
     - 1 or 3
     - 4

.. list-table::
   :header-rows: 1

   * - up class
     - name
     - message
     - beats
     - top buffer (beats)
   * - 0
     - host response
     - ``host_rsp_data``; three beats for ``RFO_DATA``
     - 1 or 3
     - 1
   * - 1
     - snoop response
     - ``host_snprsp_data`` in bits 15:0
     - 1
     - 1
   * - 2
     - first-issue request
     - one ``su_req`` half in bits 223:0 (bits 319:224 are zero)
     - 1
     - 2
   * - 3
     - other scale-up request
     - a half in bits 223:0, or the whole ``WRITE`` flit
     - 1 or 3
     - 1

A first-issue request is the first scale-up request of an atomic or RFO
that allocated a pending entry when it arrived. Compare-swap loop steps
and retries, writes of writebacks, and requests of operations that waited
on the wait list or parked use class 3.

Each receiver grants its initial credits once its reset has ended: the
slice grants its down-link credits as pulses from cycle 4 (one class bit
per beat buffer, one pulse a cycle on each class), and the top grants a
slice its up-link credits from cycle 4, one pulse a cycle on each class,
from a copy of the slice's reset that is delayed by the same two cycles.
Class 2 has two buffers, so that two misses of one slice on consecutive
cycles both leave within the miss bound.

A remote response never waits behind any other class, and the slice takes
every remote response into its entry in one step, without waiting for
up-link credit. A snoop response waits for nothing but its own credit.

Slice behaviour
---------------

Pending table
~~~~~~~~~~~~~

The table has ``ENTRIES`` entries (default 37, range 24 to 48). An entry
holds one line address and the operations on it. At most one operation
per line is active at a time, and every other operation on the line
waits on the line's wait list in arrival order.

Each arriving atomic or RFO takes a slot of the operand store (64 slots)
and is matched against every entry, an atomic in the cycle in which it
arrives and an RFO in the cycle after, once its line has been compared
with the line copies:

- a hit appends it to the entry's wait list;
- a miss allocates the lowest free entry, and the operation becomes
  active at once and sends its first-issue request;
- a miss with no free entry parks the request in its slot. Parked
  requests form one queue in arrival order.

While any request is parked, every new arrival parks behind it, hit or
miss. When an entry frees, the oldest parked request is matched again: a
hit appends it to that line's wait list, a miss takes the freed entry.
Its scale-up request then goes on class 3.

An arrival with no free slot waits in the slice's request buffer, and its
credit is not returned until it is taken, so back-pressure reaches the host
through credits and nothing is lost.

Operations
~~~~~~~~~~

- A native atomic (its bit set in the request's ``native`` mask, or
  ``CAS``) sends one request with the same opcode. The old value in the
  response goes to the host as ``ATOMIC``.
- An atomic that the window lacks runs as a compare-swap loop. Its first
  step is ``CAS`` with compare and new value zero, which changes nothing
  and returns the current value ``v``. Each further step sends
  ``CAS(v, op(v, operand))``. When the returned value equals ``v`` the
  operation is done and ``v`` goes to the host. Otherwise the step is
  retried with the returned value as the new ``v``. Loops have no retry
  limit.
- An operation keeps the ``node`` and ``native`` mask that arrived with
  it through every step and retry.
- An RFO reserves a free line copy when it reaches the table, whether it
  hits, misses or parks. When no copy is free it stays in the slice's
  request buffer with its credit held, so ``host_req`` stops until a
  writeback frees a copy. (Parking it instead deadlocks: the writeback
  that would free the copy parks behind it.) When the RFO is active it
  sends ``READ``,
  writes the returned line into its copy, and sends ``RFO_DATA``. The entry
  frees when the line leaves for the host. The copy, with its line
  address and node, stays until the host writes the line back.
- A writeback that finds no copy of its line is answered with ``ERROR``
  and dropped. Otherwise it is matched like a request (it takes a slot and
  waits behind earlier operations on the line). When active, it compares
  its data with the copy and sends ``WRITE`` to the copy's node with only
  the changed words in the mask. When the write is acknowledged (or at
  once, if no word changed), ``WB_DONE`` goes to the host and the copy
  frees.
- A second writeback of a line whose first writeback has not had its
  ``WB_DONE`` yet is answered with ``ERROR`` and dropped, because the copy
  is already being written back.
- An RFO of a line that has a copy is answered with ``ERROR``.
- While four or fewer line copies are free, the slice sends ``RECALL``
  for every held copy that it has not recalled yet, one at a time in index
  order. The host is expected to write those lines back.

Snoops
~~~~~~

A snoop to a line with no entry is answered with ``RSP_I`` without
waiting for any operation (latency table of *Top level*, Miss path). A
snoop to a line with an entry waits in the snoop-hold queue (4 deep)
until the operations that the entry held when the table took the snoop
have finished, and is then answered with ``RSP_I_HELD``. An operation
has finished when the table advances past it, after its response to the
host has left. Operations that join the entry after the snoop,
including parked requests that are matched again, do not hold it. The
answer therefore comes even while the host goes on sending to the line,
and the entry may still be valid when it does. A snoop that finds the
queue full waits in the slice's snoop buffer.

An entry can outlive the answer of its last operation. The table retires
it at an advance, which waits behind remote responses, snoops and
writebacks for the slice, while the answer needs 6 cycles from the send
path to ``host_rsp``. On an idle slice the entry has retired before the
answer arrives, and a snoop sent 2 to 13 cycles after an ``ATOMIC``,
``RFO_DATA`` or ``WB_DONE`` is answered ``RSP_I`` (bench run ``ops``). On a
busy slice the answer can arrive first, and a snoop sent right after it is
then held and answered ``RSP_I_HELD``. The delay of the advance depends on
the slice's other traffic, so no fixed bound is given for it.

Arrival order inside the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry advances to its next waiting operation, or frees, only as an
event of the table, taken after writebacks and before requests. A snoop
or a request that arrives in the cycle in which its line's entry frees
therefore sees the entry either still valid (and is held or appended) or
already free, never half way. A message arrives when its last beat is
captured. First-issue requests leave a slice in allocation order.

The table takes one message per cycle, in this order of priority: remote
response, snoop, writeback, request, oldest parked request. When a snoop
and a request to the same free line reach the table in the same cycle,
the snoop is answered with ``RSP_I`` and the request then allocates.

Idle request
~~~~~~~~~~~~

``idle_req`` resets low. The slice raises it only with no valid entry, no
parked request, no held snoop, empty link buffers, nothing waiting to be
sent, and all its up-link credits back. It counts its input registers as
busy, so it falls in the cycle after a beat arrives. Line copies held by
the host do not keep it low.

Top behaviour
-------------

- Requests, writebacks and snoops leave ``host_req``, ``host_wb`` and
  ``host_snp`` in order within each channel. A request whose slice has no
  down-link credit stops the requests behind it.
- The flit packer sends first-issue requests (up class 2) ahead of all
  other scale-up requests, and gives class 3 at least one flit in every
  four cycles in which it has one ready. First-issue requests of different
  slices leave oldest first, by the cycle in which each reached the head
  of its slice's class 2 buffer, and a slice's ``WRITE`` never holds back
  its own first-issue requests. Two atomic requests that are ready in the
  same cycle share a flit. The packer never waits for a partner.
- Responses to the host come from the eight slices and from the top's own
  ``CFG_DONE`` and ``ERROR`` responses, in round-robin order.
- A request that misses in its slice's table leaves on ``su_req`` within
  10 cycles of the cycle in which it is valid on ``host_req``, when its
  slice has a free entry and a free slot (and a free line copy, for an
  RFO), nothing is parked in that slice, no earlier message waits for that
  slice's table or in the top for that slice's down-link, no older request
  waits in the top, in the ``host_req`` buffers or at the flit packer, the
  down-link to its slice has a request credit, ``su_req`` has a credit,
  and no more than one other miss of the same slice was valid on
  ``host_req`` in the five cycles before.

Ordering and hazards
--------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one line in consecutive cycles
     - the second hits the entry that the first allocated, and runs after it
   * - snoop to a line with a pending operation
     - held, then ``RSP_I_HELD`` once the operations that were pending
       when it arrived have finished. Later operations on the line do not
       hold it.
   * - snoop to a free line
     - ``RSP_I`` without waiting for any operation
   * - snoop and the request that allocates its line, reaching the slice
       in the same cycle
     - ``RSP_I``; the request allocates after it
   * - writeback then atomic to one line
     - the atomic waits, and sees the written words
   * - atomic then writeback to one line
     - The atomic goes first once its slice's table has taken it. The
       writeback then waits, and only the words that the host changed
       are written over the atomic's result. Until the table takes the
       atomic the order is free, and the outcome is exactly one of the
       two serial orders. With the writeback first, the atomic reads the
       written words and its result is computed on them. The top sends a
       writeback ahead of requests that wait for their slice's request
       credit, because holding it back can deadlock the slice (*Top
       level*, "Order of the host channels"). The slice's table takes a
       complete writeback ahead of a request in its request buffer. An
       atomic to a line with no other operation pending has been taken
       once its first request has left on ``su_req``.
   * - lost compare-swap while more operations on the line wait
     - retried at once with the returned value; the waiters stay behind it
   * - full pending table, full slot store, full wait list, full snoop
       queue
     - parking or credit back-pressure; nothing is lost or reordered on a
       line
   * - configuration packet moving a window while requests to it are in
       flight
     - those requests finish at the node they left with; later ones use
       the new window
   * - writeback after a configuration packet moved its window
     - written to the node that the line was read from
   * - two parked requests to one line
     - the older is matched first; the younger hits its entry and waits
       behind it
   * - remote response with a tag that is not waiting
     - dropped, credit returned
   * - reset in mid-traffic
     - every message and operation in flight is dropped at both partners;
       credits restart from zero
