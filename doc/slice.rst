Slice
=====

``rau_slice`` holds the pending table for the lines that hash to it. It
takes host requests, writebacks, snoops and remote responses from the
down-link, keeps at most one operation per line active, and sends
scale-up requests, host responses and snoop responses on the up-link. The
same netlist serves all eight slices, so nothing inside depends on the
slice number. The slice number in a scale-up tag is the XOR fold of the
line address, computed in the slice from the message itself, as the top
computes it for steering.

The ports, message formats, credit counts and ordering rules are those of
*Acton-RAU interface*. This document describes how the slice implements
them, so that you can follow a message through it in simulation and find
the register that holds it. The one parameter is ``ENTRIES`` (default 37,
legal 24 to 48).

Every input goes straight into a register and every output comes straight
from one. The down-link capture register takes ``dn_class`` and ``dn_data``
in every cycle, without an enable, because the port budget leaves the
slice only about 70 ps inside, which reaches a flop's D but not a clock
gate's enable. Every user of the capture register is qualified by its valid
bit. Other wide registers are written only through an enable. Every flop has a synchronous reset or none, and only control
state (valids, counters, pointers, states) is reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``rau_slice``
     - the slice reset register, the three units below, ``scan_out`` tied
       low until scan insertion
   * - ``rau_slice_link_rx``
     - down-link capture register, per-class buffers, credit return
   * - ``rau_slice_control``
     - table events, SRAM port schedule, response stage, send path,
       ``idle_req``, and the table units below
   * - ``rau_slice_pending``
     - ``ENTRIES`` entries with line tag, state, head and tail, the two
       tag compares, the lowest free entry, and the picks of entries with
       work
   * - ``rau_slice_operand_store``
     - the 64x256 slot SRAM, its free list and the offered slot
   * - ``rau_slice_wait_list``
     - the 64x28 link SRAM and the park queue pointers
   * - ``rau_slice_line_buffer``
     - 64 line copies (data in two 64x256 SRAMs, tag, node and state in
       flops), the copy compare, the writeback's copy matches, the free
       copy count and pick, and the recall pick
   * - ``rau_slice_snoop_hold``
     - the four held snoops
   * - ``rau_slice_alu``
     - fetch-and-op of compare-swap loop steps
   * - ``rau_slice_link_tx``
     - up-link credit counters, message registers, class arbitration,
       beat serialization, the up-link register
   * - ``rau_slice_priority``, ``rau_slice_encode``, ``rau_slice_select``
     - lowest set bit, one-hot to index, indexed word select
   * - ``rau_sram_64x256``, ``rau_sram_64x28``
     - wrappers of ``fakeram7_64x256`` and ``fakeram7_64x28``

Storage
-------

.. list-table::
   :header-rows: 1

   * - structure
     - size
     - held in
     - contents
   * - capture register
     - 227 bits
     - flops
     - the down-link beat of the last cycle
   * - request buffer
     - 2 x 208 bits
     - flops
     - class 0 beats without the reserved bits 7:5
   * - writeback buffer
     - 1 message, 564 bits
     - flops
     - line, tag and data of one writeback
   * - snoop buffer
     - 2 x 52 bits
     - flops
     - line and tag
   * - response ring
     - 4 x 224 bits
     - flops
     - class 3 beats, a line response over three places
   * - pending entries
     - ``ENTRIES`` x 58 bits
     - flops
     - valid, line (42), head slot, tail slot, state (3)
   * - operand store
     - 64 x 256 bits
     - SRAM
     - one slot word per operation in the slice
   * - wait list
     - 64 x 28 bits
     - SRAM
     - link to the next slot in bits 5:0, zero above
   * - line copies
     - 64 x 512 bits and 64 x 55 bits
     - two SRAMs and flops
     - line data (words 0 to 3 in the low SRAM), state (2), recalled
       flag, line (42), node (10)
   * - copy matches
     - 64 bits
     - flops
     - the copies whose line equals that of the buffered writeback
   * - snoop hold queue
     - 4 x 18 bits
     - flops
     - valid, released, snoop tag, the slot it waits for
   * - up-link message registers
     - 208, 60, 576 and 640 bits
     - flops
     - first issue, notice (``ERROR``, ``RECALL``), reply, other
       scale-up request

The remote value of an operation is kept in its slot, not in a register per
entry. The slot word is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode of the host request
   * - 4
     - size
   * - 14:5
     - host tag
   * - 60:15
     - ``addr[47:2]``
   * - 124:61
     - operand
   * - 188:125
     - compare value, replaced by the remote value once it returns
   * - 198:189
     - node
   * - 200:199
     - kind: 0 atomic, 1 RFO, 2 writeback
   * - 201
     - native: the opcode's bit of the window's mask, or ``CAS``
   * - 202
     - loop step: set once the value in bits 188:125 came from the remote
       side
   * - 208:203
     - line copy of an RFO or writeback
   * - 216:209
     - changed-word mask of a writeback
   * - 255:217
     - zero

Every slot of an operation on a line is linked behind the previous one
through the wait list. The head slot of an entry is its active operation,
so an entry holds the list from head to tail and no separate active slot.
Parked requests are chained through the same links, between the park head
and tail registers.

Entry states, which matter only while the entry is valid:

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - ``WAIT``
     - the scale-up request has gone, the response is awaited
   * - 1
     - ``ISSUE``
     - a scale-up request on class 3 is due
   * - 2
     - ``REPLY``
     - a host response is due
   * - 3
     - ``NEXT``
     - the active operation is done, the next one takes over or the entry
       retires
   * - 4
     - ``BUSY``
     - in the send path, or between an advance and its new head

Copy states:

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - free
     - may be reserved
   * - 1
     - reserved
     - an RFO took it, the line has not gone to the host
   * - 2
     - held
     - the host holds the line, ``RECALL`` may be sent for it
   * - 3
     - writing
     - the host's writeback has been merged in, its ``WRITE`` is under way

Table events
------------

The table takes one event a cycle, the first ready one in this order:

#. remote response (a complete message at the ring head)
#. snoop
#. writeback (all three beats in)
#. advance of an entry in ``NEXT``
#. request (from the request buffer, or straight from the capture
   register when the buffer is empty)
#. re-match of the oldest parked request

The tag match runs in the cycle of the event, against the line of the
snoop, the writeback, the parked request or the request. A request or
writeback takes its slot in that cycle, and an RFO its line copy. An RFO
is taken at the earliest in the cycle after it reaches the head of the
request buffer, because its copy match is registered. A hit appends the
new slot behind the entry's tail. A miss takes the lowest free entry with
the slot as head and tail. While any request is parked, requests and
writebacks park behind it.

The event cycle holds only what must see the table as it is in that
cycle. Everything else is prepared from registers:

- The operand store offers one free slot from a register and picks the
  next one from the rest of its free list, so the slot is known at the
  start of the cycle. A slot freed by an advance returns to the list a
  cycle later.
- The snoop buffer keeps its oldest message in its first place. The
  request buffer uses its two places in turn, and the request's line
  reaches the compares through selects driven by registers of their own.
- The request's line is compared with every entry in a compare of its own.
  The snoop, the writeback and the parked request share a second compare,
  whose line is a register loaded in the cycle before from the snoop
  buffer, the writeback buffer or the slot SRAM's read data. The event
  then picks the hits of one compare. The snoop's line is selected when a
  snoop waits, the hold queue has room and no ``RSP_I`` is pending. A
  snoop that finds no entry sets that ``RSP_I`` too late for the
  selection, so in the next cycle a writeback waits, and a request waits
  while a writeback does.
- In every cycle in which an event may allocate, the lowest free entry is
  loaded with the line, slot and state of that event. Only its valid bit
  waits for the match, because an invalid entry ignores what it holds.
- The line copies have one compare, which takes the line of the request
  at the head of the buffer. The matches of a waiting RFO are registered,
  and the RFO is taken on them in a later cycle, masked with the copies
  that are still in use then. Only the request at the head reserves a
  copy, so no copy can start matching in between. In the cycle after a
  writeback's first beat the compare takes the writeback's line instead,
  and those matches are kept in flops until the table takes the
  writeback. A copy that becomes held later gets its bit from the line of
  its RFO. An RFO is not taken in the cycle in which the compare serves a
  writeback, nor in the cycle after.
- The lowest free copy is loaded with the line from the compare's select
  while an RFO waits, which keeps the 64 copies off the request's line.
- An RFO reserves the lowest free copy before its copy match is known. If
  the RFO finds its line held already, it is answered with ``ERROR`` and the
  copy is freed in the next cycle. The notice register holds that
  ``ERROR`` in the cycle in between, so no ``RECALL`` can start from the
  short drop of the free copy count.
- The fullness of the snoop-hold queue is registered as if every snoop
  taken were held. A snoop that finds no entry leaves its ``RSP_I``
  pending, which holds the next snoop back for that cycle anyway.
- Whether the hold queue has an answer is registered. A snoop pushed in
  a cycle is never released in the next one, so the late push stays out
  of that register. The up-link's class pick, and with it a request's
  readiness, starts from it.
- The slot SRAM's address and write data are selected first by the
  stages that own the port (the second cycle of a remote response and the
  second merge cycle of a writeback), which block every other access. The
  request, which is decided last, is the default.
- The request buffer writes every request beat into the place after the
  last request, also a beat that the table takes at once, which is then
  not counted. Credits keep beats away from a full buffer, so the place's
  clock gate depends on the beat alone and never on the pop. The
  request's data and line are selected by registers of their own.
- The hold queue loads a snoop's tag and the tail slot of the matched
  entry into its open place on every take, hit or not, and only the
  place's valid bit waits for the compare. A place without a hit stays
  empty.
- A request that parks is counted, and becomes the park tail (and the
  head of an empty queue), one cycle later. In that cycle it counts as
  parked for the next event, and a re-match waits for it.

The event cycle then starts from these registers:

.. list-table::
   :header-rows: 1

   * - register
     - loaded in the cycle before with
     - used in the event cycle for
   * - ``offer_valid_q``, ``offer_slot_q``
     - the lowest slot of the free list
     - the slot of a request or writeback, and their readiness
   * - ``request_line_stored_q``
     - whether the request buffer holds a request
     - the request's line, from the buffer or the capture register
   * - ``other_line_q``
     - the line of the parked request in its match cycle, of the snoop
       when a snoop may go, of the writeback otherwise
     - the second entry compare
   * - ``other_snoop_q``, ``park_match_q``
     - whether a snoop may go, or a parked request is matched
     - the event's readiness and the choice of compare
   * - ``send_yield_q``
     - whether a ready request lost its cycle to a send start, or an RFO
       was in its compare cycle, while the register was clear
     - the send path's start
   * - ``copy_writeback_q``, ``copy_beat_q``, ``copy_first_q``
     - the source of the copy compare's line
     - the line of the RFO's copy match, or the writeback's copy matches
   * - ``request_matches_q``, ``request_checked_q``
     - the copies whose line equals that of the RFO at the head, and
       whether that RFO is still at the head
     - the RFO's ``ERROR`` and its readiness
   * - ``writeback_match_q``
     - the copies whose line equals the writeback's
     - the writeback's copy, node and ``ERROR``
   * - ``push_q`` (wait list)
     - whether the last event parked
     - ``park_any`` and the park tail of the next event
   * - ``free_count_q``
     - the number of free line copies
     - an RFO's readiness and the recall threshold
   * - ``full_q`` (hold queue)
     - the fullness as if the last snoop taken were held
     - a snoop's readiness
   * - ``answer_valid_q`` (hold queue)
     - whether a held snoop is released and not yet answered
     - the up-link's class pick and a request's readiness

The event cycle itself holds the two entry compares, the allocate, append
or park decision and the cancel of an RFO that finds its line held. The
first-issue and notice registers take their data on every event that may
load them, and only their valid bits wait for that decision.

An event is ready only when the resources it will need are free. A remote
response needs the slot SRAM in its cycle and the next one and the copy
SRAMs in the next one. A snoop needs a free place in the hold queue and an
empty ``RSP_I`` register. A writeback needs a free slot and an empty notice
register. A request needs the slot SRAM, a free slot, a free first-issue
register (or one that is sent in this cycle), an empty notice register if
it is an RFO or has a reserved opcode, and a free line copy and a
registered copy match if it is an RFO.

The send path (see below) shares the slot SRAM with the table. It comes
after remote responses and writebacks and ahead of requests and parked
re-matches, with one exception for the miss bound. When a request that
was otherwise ready lost its cycle to a send start, or an RFO is in its
compare cycle, ``send_yield_q`` holds the send path off in the next
cycle. The hold is never set in two cycles running, so the send path
keeps at least every other cycle, and it reaches the SRAM enables only as
a register. A ready request therefore never loses two cycles in a row to
sends, and an RFO loses none in its table cycle. Each class has at most one
message in the send path or in its up-link register, so the send path
starts at most twice in three cycles.

Timelines
---------

Cycle numbers of the miss path are those of the plan, with the beat valid
on ``dn_*`` in cycle 2.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - loaded at the end of the cycle
   * - 2
     - beat on ``dn_*``
     - capture register
   * - 3
     - request taken from the capture register, tag match, lowest free
       entry and slot, slot write, scale-up half formed with the new entry
       in its tag
     - entry (``WAIT``), slot SRAM, first-issue register
   * - 4
     - class arbitration
     - ``up_valid``, ``up_class`` 2, ``up_data``
   * - 5
     - beat on ``up_*``
     - the top's up-link register

An RFO compares its line with the line copies in cycle 3 and is taken in
cycle 4, so each later step of its miss path is one cycle later. Its
compare cycle sets the send hold, so no send takes cycle 4 from it. An
atomic whose cycle 3 is taken by a send start is taken in cycle 4, with
the send path held off.

A remote response takes two cycles of the table, without looking at
up-link credit. In the first the entry is looked up by the tag's entry bits,
its head slot is read and the value is registered. In the second the value
(masked to 32 bits for a 32-bit operation) goes into bits 188:125 of the
slot, the entry moves to ``REPLY`` or ``ISSUE``, and the ring drops the
message. A line response writes both copy SRAMs instead. A ``WRITE``
acknowledge leaves the ring in its first cycle and moves the entry to
``REPLY`` in the second, and the next response is taken in the third cycle
at the earliest. The ``WB_DONE`` can start its send in the fourth cycle,
unless an atomic's answer taken in the third or fourth cycle holds the
slot SRAM, which moves the send to the fifth or sixth. A response whose entry is not in
``WAIT`` is dropped in the first cycle.

.. list-table::
   :header-rows: 1

   * - response to
     - slot update
     - next state
   * - native atomic
     - remote value stored
     - ``REPLY``
   * - loop probe (step clear)
     - remote value stored, step set
     - ``ISSUE``
   * - loop step, value equal to the stored one
     - none
     - ``REPLY``
   * - loop step, value differs
     - remote value stored
     - ``ISSUE``
   * - ``READ``
     - none, line written into the copy
     - ``REPLY``
   * - ``WRITE``
     - none
     - ``REPLY``

The send path serves entries in ``ISSUE`` and ``REPLY``, the lowest entry
first and replies ahead of issues. The lowest entry of each kind is picked
one cycle ahead into a register. The pick is still due when it is used,
because an entry leaves ``ISSUE`` or ``REPLY`` only through the send path.
A send starts only when the slot SRAM is free in that cycle and the copy
SRAMs in the next.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - take the registered pick, read its head slot, mark the entry
       ``BUSY``
   * - S1
     - register the slot word, read the copy for ``RFO_DATA`` or
       ``WRITE``
   * - S2
     - form the message (the ALU runs here for a loop step), load the reply
       or scale-up register, set the entry to ``WAIT``, ``NEXT`` or
       ``REPLY``, and mark the copy held (``RFO_DATA``) or free
       (``WB_DONE``)

Only one message per class is in the send path or its register, so a
register that S0 finds free is still free in S2.

A writeback is merged when the table takes it. The copy is read in the
next cycle. In the cycle after that the host's words are compared with the
copy, the host's line is written into the copy, the slot is written with
the changed-word mask, and the writeback buffer frees. When the writeback
becomes active, the send path reads its slot and the copy and sends
``WRITE`` with that mask, or moves straight to ``REPLY`` if no word
changed.

Every advance frees the head slot and releases the held snoops that wait
for that slot. If head equals tail, it also retires the entry. Otherwise
it marks the entry ``BUSY`` and reads the link of the head slot. Two
cycles later the linked slot becomes the head, in ``ISSUE``.

A held snoop waits for the slot that was its entry's tail when the table
took it, which is the last operation that was pending on the line. Slots
appended later do not hold it, so a host that keeps sending to a snooped
line cannot hold back its answer or the snoops behind it. A slot returns
to the free list only through the advance that frees it, so the hold
queue's 6-bit compare with the advance's head slot cannot match a later
operation.

The re-match of a parked request takes three cycles, in which the table
takes nothing else. The slot is read in the first cycle and its link in the
second, the line is registered in the second, and the match runs in the
third. It starts
only after an entry has retired since the last re-match that failed, and
goes on with the next parked request after each one that succeeds.

SRAM ports
----------

Each SRAM is accessed at most once a cycle and only when it is needed, so
no chip enable is high in an idle cycle.

.. list-table::
   :header-rows: 1

   * - SRAM
     - accesses
   * - operand store
     - request slot write, response read and write back, writeback slot
       write (second merge cycle), parked slot read, send path read
   * - wait list
     - link write on a hit, park queue link write, advance read, parked
       link read
   * - line copies (both)
     - line response write, writeback merge read and write, send path read

The wait list is touched only by table events, one a cycle. Each event
registers its access (kind, slots and link), and the port is driven from
those registers, so each access happens in the cycle after its event. A
link written by one event is therefore read at the earliest by the next
one. For the other two SRAMs, the table event's readiness and the send
path start look at the stages already under way (response second cycle,
writeback merge cycles, send path S1). The data of an SRAM read is used in
the cycle after the read only, or registered there.

Up-link
-------

Snoop responses go first, then first-issue requests (class 2), then host
responses (class 0) and other scale-up requests (class 3) in turn when
both are ready. Each class sends only with a credit for the top's buffer.
A three-beat message keeps its class until its last beat, while beats of
other classes may go between its beats. In class 0 a reply goes ahead of a
notice, so a ``RECALL`` never overtakes the ``RFO_DATA`` of its own line.

.. list-table::
   :header-rows: 1

   * - up class
     - source
     - depth
   * - 0
     - reply register (one message, 1 or 3 beats) and notice register
     - 1 and 1
   * - 1
     - ``RSP_I`` register and the released places of the hold queue
     - 1 and 4
   * - 2
     - first-issue register
     - 1
   * - 3
     - scale-up request register (one message, 1 or 3 beats)
     - 1

Reset and idle
--------------

``rst_n`` passes one register in the slice, so the slice logic leaves reset
one cycle after the port rises. With the port high from cycle 2, the first
state change is at edge 4. The down-link credits are owed from reset (2, 3,
2 and 4 beats) and go out as one pulse a cycle per class from cycle 4. The
up-link credit counters start at zero. A reset drops every message in the
buffers, every entry, parked request, held snoop and line copy.

``idle_req`` is a register. It is high when no entry is valid, no request
is parked, no snoop is held or waiting for an answer, the capture register
and every buffer are empty, no credit is owed to the top, no stage of the
table or the send path is busy, every up-link register is empty, every
up-link credit is back, and no ``RECALL`` is due. A beat in the capture
register lowers it in the next cycle.

Rules chosen where the specification leaves a choice
-----------------------------------------------------

- An RFO of a line with a copy in any state is answered with ``ERROR``. A
  writeback is accepted only for a copy in the held state.
- A writeback's changed-word mask is taken against the copy when the
  writeback arrives, and the copy then holds the host's line until the
  ``WRITE`` goes.
- The remote value of an operation is stored in its slot. A 32-bit
  operation keeps only the low 32 bits of the returned value.
- A snoop waits in the snoop buffer while the hold queue is full or the
  previous ``RSP_I`` has not gone, whether it would hit or not.
- The send path uses the slot SRAM after remote responses and writebacks
  and before requests and parked re-matches, except in the cycle after a
  request lost its cycle to a send start and in an RFO's table cycle.
- A request with opcode 11 to 15 that reaches the slice is answered with
  ``ERROR`` and takes no slot.
- ``RECALL`` goes for the held copy with the lowest index that has not
  been recalled since it was reserved.
- An allocating request waits in the request buffer while the first-issue
  register holds a request that is not sent in that cycle.
- An RFO waits at the head of the request buffer for one cycle in which
  its line is compared with the line copies, and for the cycle after a
  writeback's first beat, while the copy compare serves the writeback.
- In the cycle after a snoop that finds no entry while another snoop
  waits, the table takes no writeback, and no request while a writeback
  waits.

Size
----

Yosys generic synthesis of the slice at ``ENTRIES`` = 35 gives 50,907
cells with 10,063 flops. Mapped to ASAP7 RVT at the typical corner, with
the clock gates that Yosys inserts for groups of four or more flops, the
same RTL gives about 34,800 cells. Of those, 10,063 are flops and 203 are
clock gates, and 9,540 of the flops (95%) sit behind a gate. The line
copies take 3,520 flops, the pending table 2,030, the down-link buffers
about 2,200 and the up-link registers about 1,700. These figures come from
synthesis alone, without placement or scan. They exceed the estimate of
24,000 cells by about 45%.

With the event cycle repipelined, ``make slice-synth`` gives 48,540 cells
with 10,186 flops, of which 95.0% sit behind a gate (run slice-06-place).
With the copy match, the second compare's line and the park push
registered, it gives 48,999 cells with 10,318 flops, 94.6% of them behind
a gate (run slice-07-place).

A few registers are kept out of clock gating on purpose. Their enables
arrive late, and a clock gate's clock pin is reached about 150 ps before
its flops, so such an enable loses that much against a select in front of
the flops. The response stage registers of the control unit (77 flops) and
the wait list's park count and head (13 flops) carry the attribute
``rau_ungated``, which ``flow/common/synth.tcl`` turns into a select before
Yosys inserts the gates, and the capture register above has no enable at
all. Synthesis stops if the number of marked flops differs from
``UNGATED_FLOPS`` in the flow's configuration (it did once, when the head's
flops were found under the port's name). With these, 9,445 of 10,322 flops
(91.5%) sit behind a gate (run slice-12-route).

Scan
----

Scan is inserted in the flow, not in the RTL. After the floorplan,
``flow/common/scan_swap.tcl`` replaces every ``DFFHQNx1`` with the
``SDFHx1`` of the same drive and ties the scan enable (``SE``) of every
flop and every clock gate to ``scan_en``. The slice has no synchronizer,
so all 10,318 flops are scan flops. ``SI`` stays open until global
placement is done, when ``flow/common/scan_stitch.tcl`` splits the flops
by x into four groups of equal size, orders each group up one half and down
the other in strips, and drives ``scan_out`` from the last flop. Lockup
latches (``DLLx1``) go in only where the clock root changes along a chain,
which never happens in the slice.

``SDFHx1`` has only an inverting output, so a chain of n flops inverts
its data n times. Shift data goes from ``QN`` to the next ``SI`` without
logic.

Placement buffers the ports before the chains exist, and it skips the scan
inputs, which the RTL leaves unread, and the scan outputs, which the RTL
ties low. The stitch therefore gives every scan port a ``BUFx2`` of its own.
An input's buffer is placed at its port, and an output's beside the last flop
of its chain, so that the buffer drives the wire to the port. The buffer
of ``scan_out[0]`` drives 34 fF there, and the port was the worst setup
endpoint after global route, 8.7 ps inside its budget (run
slice-13-route).

``flow/common/fold_ties.tcl`` folds every inverter or buffer whose input
is tied into a tie cell of its output's value. It is meant to run at the
end of the scan swap, but is not yet sourced there, because that changes
the floorplan's inputs and would rebuild the slice of run slice-13-route
from its floorplan before that run's sign-off.
Synthesis keeps the modules, so a constant that a parent ties to a
child's port reaches the child's gates only after linking. In run
slice-13-route an ``INVx1`` of the pending table's tied
``allocate_state[2]`` drove 35 loads at 534 ps of slew at SS, and
``repair_design`` leaves a net with a constant driver alone. Run on a
copy of that run's floorplan, the fold replaced 88 such cells, and the
ties were then split per load as the floorplan splits its own (722 tie
cells).

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - wire (placement)
   * - 0
     - 2,579
     - 3,476 um
   * - 1
     - 2,580
     - 3,696 um
   * - 2
     - 2,579
     - 3,499 um
   * - 3
     - 2,580
     - 3,124 um

The stitch writes this table to ``scan_chains.rpt`` in the flow's reports.
The lengths are those of the repipelined slice (``make slice-check`` on
the placement of the commit that widened the strip). The wire lengths are
from the earlier slice of run slice-09-route, with 2,516 or 2,517 flops
a chain. The floorplan check traces every chain from
``scan_in`` to ``scan_out`` and holds the lengths within 10% of each
other. ``make scan-shift-slice`` shifts a random pattern through all four
chains in Verilator at the 5 ns shift clock and compares what comes out.
``make slice-chain-case`` cuts chain 1 after 100 flops
(``tests/cases/scan_link_cut.tcl``) and requires both to fail that chain
alone.

Clock tree
----------

The tree is built by the flow's clock tree step on the M5 wire estimate,
from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f``. The RVT buffers of the plan
gave 423 ps at SS (run slice-08-cts) and the LVT ones 376 ps (run
slice-10-route), for about 0.1 mW more leakage a slice at SS. The four SRAM clock pins are
taken off the clock net before the tree is built. Each then gets a
``BUFx4`` of its own 3 um east of the pin, fed from the ungated tree net
within 50 um whose arrival best matches the registers' mean at FF
(``flow/slice/cts_post.tcl``). The port budgets are then moved to the
built tree, and hold is repaired 10 ps past zero at every corner.

Yosys makes one clock gate for each enable, and some gates drive up to
641 flops spread along the strip. The tree builder put each gate four
buffers down the tree and built two or three levels under it, so the
gates' enables arrived late and the tree was padded with delay buffers
(run slice-09-route: 554.5 ps mean arrival at SS). ``cts_pre.tcl``
therefore splits the flops of each gate into local groups of at most 32
flops within 60 um and gives each group its own copy of the gate, with the
same enable and ``SE``, at the group's centre. This makes 647 gates from
205 (run slice-10-route). Setup is then repaired with ``scan_en`` held low, as sign-off's
functional mode holds it, and hold with it free.

.. list-table::
   :header-rows: 1

   * - corner
     - register arrival, mean
     - range
     - SRAM clock pins, from the mean
   * - SS
     - 376.0 ps (390.2 ps after global route)
     - 353.0 to 450.0 ps
     - +19.5 to +21.4 ps
   * - FF
     - 221.9 ps (232.4 ps after global route)
     - 208.3 to 279.6 ps
     - +6.7 to +7.8 ps

These figures are from the clock tree stage on placement parasitics, and
after global route on its parasitics (run slice-10-route). The insertion
delay is still far above the 180 ps of the specification. The clock
enters at the strip's south edge, the port driver and buffer take about
90 ps, and the tree has eight or nine stages over the 275 um strip. A top
that balances its registers to the slice must allow for the slice's
figure in its timing views, about 390 ps at SS and 232 ps at FF.

The spread of up to 190 ps between branches at SS lands on the scan
paths, because the chains are stitched by location across branches. Hold
repair stalls on them (hold TNS stays flat while buffers are added), so
the repair after the tree is capped at 5% of the cells and the one after
global route at 2% (``flow/slice/groute_pre.tcl``). With buffers alone the
repair after the tree reached its cap at 2,929 cells and left -27.9 ps
at FF (run slice-12-route). Both repairs may therefore use the kit's
``HB1xp67`` to ``HB4xp67`` delay cells, which the flow's list of cells
not to use keeps out of every other step. Stitching each chain along the
leaves of one branch at a time would remove most of these paths.

The tree builder clusters a lone register with sinks far away, and the
reset synchronizer's flop hung 60 um from its leaf buffer, with a clock
slew of 70 ps at TT against 60 ps (run slice-12-route). ``cts_post.tcl``
therefore moves every register or clock gate that lies more than 30 um
from the buffer of its tree net onto a tree net whose buffer lies within
30 um, the one whose arrival is nearest that of the old net.

The SRAMs' M4 pins lie on the M4 tracks only when the macro's y is a
multiple of 48 nm. Off the tracks, detailed routing stopped on the wait
list's clock pin, 6 nm off its track (run slice-09-route). The SRAM
column of ``flow/slice/macros.tcl`` therefore raises each SRAM to the next
such position, and the floorplan check holds each SRAM's clock pin to a
track (``make slice-track-case`` shows it failing on a wait list 42 nm
too low).

Power grid
----------

The slice's grid has M1 and M2 rails under the rows, M5 straps and M6
straps, one VDD and VSS pair every 10.8 um in each direction
(``flow/slice/pdn.tcl``). The supply pins are the M6 straps. The M5 pairs
start 0.15 um inside the first site of the rows beside the 64x256 SRAMs, and
the rows beside the wait list get one pair of their own, so that no row
end is fed from a pair 10 um away.

Each SRAM has M5 pairs of its own that tie its M4 rails to the M6 straps
that cross it, every 2.16 um over the 64x256 SRAMs and every 1.08 um over
the wait list. The wait list is only 6 um high, so ``macros.tcl`` raises it
until its middle lies under the middle of an M6 pair. Without these, the
wait list reached M6 only through 5 um of the two core M5 pairs that cross
it.

The drop is estimated before detailed routing with ``make slice-ir
ODB=...``, which feeds the database at its M6 pins as sign-off does, with
the kit's resistances, each cell's power from a sign-off power run
(``IR_POWER``, by instance name, else the mean of its master) and every
SRAM at ``IR_SRAM_MW`` (2.63 mW, sign-off's figure at the workload). It
reads the placed slice of run slice-12-route within 0.1 mV of sign-off's
drop at the SRAMs on the routed one.

.. list-table::
   :header-rows: 1

   * - worst drop, placed slice (``make slice-ir``)
     - run slice-12-route
   * - wait list, VSS and VDD
     - 22.1 and 21.7 mV (3.51%)
   * - 64x256 SRAMs
     - 2.3 mV (0.36%)
   * - standard cells, VSS and VDD
     - 1.1 and 3.7 mV (0.59%)

Leakage recovery
----------------

Synthesis and repair map the logic to LVT, and from the clock tree on the
setup repairs may also swap a failing path's cells to SLVT
(``SLICE_ROUTED_VT`` in ``flow/flow.mk``). The plan keeps SLVT for swaps
after detailed routing, but an ECO on the routed slice costs a detailed
route of its own (Timing ECO below), so the swaps are made before it,
still on failing paths alone. Recovery leaves SLVT cells as they are. At
idle the slice's power is almost all leakage. After the repair at global route, ``flow/common/leakage_recover.tcl``
therefore swaps every LVT cell off the clock network that has more than
20 ps of setup slack at SS to its RVT twin, which has the same footprint
and pins, so the guides and the placement stay as they are. Slack is
timed on the global route's parasitics with ``scan_en`` held low. The
script then times the design again and swaps cells back on every path
that has fallen below its limit, the longest stage delays first, then the
whole path, then the fan-in of its endpoint, until no path is short. The
limit of an endpoint is the smaller of its slack before and the 20 ps
margin, less 2 ps, but never below zero or below a negative slack before.
Hold is checked in the same way at both corners with ``scan_en`` free,
against the 10 ps hold margin. An endpoint that is short by less than
2 ps when no swapped cell is left in its fan-in is accepted and named in
the log, because the global route's parasitics alone moved some endpoints
that much. Such an endpoint can end up to 2 ps below zero. If a path is
still short after twelve rounds, every cell goes back.

The clock network stays LVT, because the tree's insertion delay is set by
its buffers. Its leakage (0.12 mW a slice at SS) is therefore untouched.

In the global route stage of run slice-10-leakage the step took 444 s
on three threads, and gave the same figures as on a copy of the stage's
database with ``make slice-leakage`` on one thread in 664 s:

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - before
     - after
   * - standard-cell leakage of a slice
     - 0.452 mW
     - 0.312 mW
   * - LVT cells
     - 38,858
     - 15,171
   * - setup worst and total, ``scan_en`` low
     - -97.7 ps, -3.23 ns
     - -97.7 ps, -3.12 ns
   * - hold worst at FF and SS
     - +9.9 ps and +12.9 ps
     - +9.4 ps and +12.9 ps

Regular-threshold drivers slow their nets' edges, and the routed slice of
run slice-12-route had 60 pins over the 320 ps slew limit at SS, up to
557 ps on a pending table select that an ``INVx1`` drove to 35 loads.
``groute_post.tcl`` therefore repairs slew and capacitance again after the
recovery, 20% inside the limits (``RECOVERY_DESIGN_MARGIN``), because nets
that met the limit on the global route's estimate read up to 349 ps on
extracted wires. The new buffers are routed globally before detailed
routing.

One endpoint, ``table_entry[0].state_q[2]``, was accepted at -1.2 ps from
+0.5 ps. With the bench's activity the idle standard-cell power fell from
12.2% to 9.3% of full load, and with two slices busy from 34.6% to 32.3%.

You switch the step off with ``LEAKAGE_RECOVERY = 0`` in
``flow/slice/config.mk``. ``make slice-leakage LEAKAGE_INPUT=5_1_grt.odb``
runs it on its own on a database in the flow's results, and writes
``5_1_grt_leakage.odb``. On a detailed-routed database it extracts the
parasitics instead, which has not been run yet. Note that such a database
is written after the extraction, which rewrites the wires (see Timing
ECO), and whether the router accepts it again has not been checked.

Timing ECO
----------

The misses that the route stage leaves are mended on the routed database
by ``flow/common/eco.tcl``, which ``make slice-eco`` runs between
``slice-route`` and ``slice-final``. The stage reads ``5_3_fillcell.odb``
and ``5_route.sdc`` at SS and FF, and writes ``5_route.odb``, the database
that ``slice-final`` reads. The input is left as it is, so you can run the
stage again after a change.

The parasitics are extracted from the detailed wires with the platform's
rules, in an OpenROAD session of their own. Setup is timed with
``scan_en`` held low and hold with it free, as sign-off times the
functional mode. Once the parasitics are read, the functional SDC is
sourced again, so that the port budgets count from the routed tree's mean
clock arrival, as sign-off counts them. On the budgets of ``5_route.sdc``,
set when the tree was built, ``up_data[179]`` read +6.9 ps where sign-off
read -2.5 ps. If no endpoint fails at either corner, the route left no violation
and, where the steps include slew, no pin is over its slew limit, the
input is copied to ``5_route.odb`` unchanged.

Incremental mode
~~~~~~~~~~~~~~~~

The default mode (``ECO_MODE=incremental``) changes as few cells and nets
as it can, without the resizer, and routes only what changed:

#. Setup is mended by threshold swaps. On the worst path that is short of
   the setup margin, the combinational cell with the largest delay that
   has a faster twin (RVT to LVT, LVT to SLVT) is swapped, and the paths
   are timed again on the extracted parasitics, until no endpoint is short
   of the margin or no cell is left to swap. Flops and the HB hold cells
   keep their threshold. A swap moves no pin and keeps every wire, so the
   extracted parasitics stay valid.
#. The driver of every pin over its slew limit at SS is swapped to its
   faster twin, round after round, until no pin is over or no driver has
   a faster twin. Clock nets, flops and the HB hold cells are left
   alone. A swap in the fan-in of an endpoint that then misses hold at any
   corner is taken back. The swaps keep every wire, as above. The clean
   route of runs slice-18-rebuild and slice-19-slew left 13 and 10 pins
   up to 4.9 ps over the limit, and this step in the threshold pass after
   it took run slice-19-slew's to none with one swap.
#. Every endpoint whose hold slack at FF is below the hold margin gets a
   delay cell in front of it, scan inputs included. The cell is the
   smallest of the kit's ``HB1xp67`` to ``HB4xp67`` that takes the
   endpoint to ``HOLD_SLACK_MARGIN`` (10 ps) at FF, timed without the new
   wires. A cell that would take the endpoint below the setup margin is
   not inserted, and the endpoint is listed.
#. A tied inverter or buffer whose output slew at SS is over
   ``ECO_TIE_SLEW`` is folded into a tie cell of its output's value, by
   ``fold_tied_cells`` of ``flow/common/fold_ties.tcl``. A tie cell has no
   timing arc, so its loads carry no slew, and they stay on one net.
#. A register whose clock slew at SS is over ``ECO_CLOCK_SLEW`` is moved
   onto the output of the nearest buffer that its clock net drives.
#. The fill is removed, the new cells are legalized with the flow's cell
   padding while every other cell is locked, the wires of every net whose
   pins changed or moved are destroyed, and those nets alone are routed
   again (Routing the changes below).

You choose the steps with ``ECO_STEPS`` (default ``setup slew hold ties
clocks``). When the ECO has made threshold swaps alone, nothing is routed,
the fill stays, and the database is written with every wire as it was.
The slice's settings (``flow/slice/config.mk``) give every step, so
``make slice-eco`` routes the changed nets as described below.

The margins are these:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - reason
   * - ``ECO_SETUP_MARGIN``
     - 5 ps
     - The swaps are chosen on the extracted wires, on which the ECO read
       the slice of run slice-13-route within 0.01 ps of sign-off (-0.02
       against -0.023 ps). The margin covers the
       rerouted nets, the delay cells' pins and the moved clock pin, which
       are only estimated when the swaps are chosen.
   * - ``ECO_HOLD_MARGIN``
     - 6 ps
     - Flat timing at the top reads hold inside a block 4 to 6 ps worse
       than the block alone. An endpoint at 6 ps or more at FF therefore
       holds at the top, and one below gets a delay cell, which takes it
       to at least 10 ps.
   * - ``ECO_TIE_SLEW``
     - 320 ps
     - the specification's slew limit
   * - ``ECO_CLOCK_SLEW``
     - 60 ps
     - sign-off's clock slew limit at TT, applied at SS, where slews are
       about 25% higher

Threshold and full modes
~~~~~~~~~~~~~~~~~~~~~~~~

With ``ECO_MODE=threshold`` setup is mended by the resizer's threshold
swaps alone. Because the resizer drops the detailed wires of every net
that it touches, the chosen swaps are written to ``eco_swaps.txt`` in the
objects folder and made on the input again in a second session without
the resizer (``5_4_eco_swap.log``), which writes ``5_route.odb``. Any swap
in the fan-in of an endpoint that then misses hold at either corner is
taken back. The resizer times a net that it has changed on its global
route rather than on the extracted wires, so on the slice of run
slice-13-route its 73 swaps, chosen to a 15 ps margin, left one endpoint at
-0.02 ps. The incremental mode reached +5.5 ps with 19 swaps on the same
database.

With ``ECO_MODE=full`` the resizer repairs setup by threshold swaps and
sizing, buffers the scan ports that meet logic directly, repairs slew and
capacitance, and repairs hold to ``HOLD_SLACK_MARGIN``. The new and resized
cells are then legalized and routed as in the incremental mode. On the
routed slice of run slice-12-route this touched 726 nets, and the router's
first pass took 73 minutes on eight threads and left 3,935 violations,
948 of them M1 spacing and 1,805 M2 spacing. The run was stopped in its
second pass, so this mode has no finished result.

Routing the changes
~~~~~~~~~~~~~~~~~~~

The fill is removed first. Every untouched cell is locked, so that the
placer moves only the new and resized cells, and placed again after. The
wires of every net whose pins changed or moved are destroyed, and the
database is written to ``eco_unrouted.odb``. A second OpenROAD session
(``5_4_eco_route.log``) then routes the signal nets that have no wires,
while every other net is held as it is:

#. The stored pin access of every cell is cleared, so that the router
   computes it for all cells alike.
#. Every signal net with wires is frozen. Its guides are saved and
   removed, its wire is copied into special wires of the same shapes, the
   net is marked special, and its own wire is detached from it.
#. ``global_route`` routes the nets that are left, with the frozen shapes
   as obstructions, and ``detailed_route`` follows with the flow's
   arguments.
#. Every frozen net gets its wire, its guides and its signal status back.
   A checksum of each wire is compared with the one taken before it was
   frozen, and the stage fails if any differs.
#. The antenna check runs as in the flow.
#. The corner check (below) looks for frozen nets that a routed net faces
   corner to corner closer than the convex corner spacing. If it finds
   any, the routed nets and the nets found lose their wires and guides,
   the database is written to ``eco_reroute.odb``, and a new session
   (``5_4_eco_route_2.log``, and so on) routes them from the first step,
   with every other net frozen. After ``ECO_CORNER_ROUNDS`` such rounds
   with findings left, the stage fails, or with ``ECO_CORNER_KEEP = 1``
   lists the findings left in ``eco.txt``, writes their nets to
   ``eco_corner_left.txt`` in the objects folder and goes on.
#. With ``ECO_CORNER_KEEP = 1`` the router's own violations after the
   frozen route are handled the same way: the nets that the violation
   report names join ``eco_corner_left.txt``, ``eco.txt`` lists them, and
   the stage goes on to the clean route. In run slice-17-repairs the
   frozen route left four on M2 (a metal spacing and three end-of-line
   keep-outs between a new wire and a frozen one). Without the setting a
   violation fails the stage.
#. The rows are filled with the fill cells of every threshold, the
   supplies are connected, and the result is written and timed on its
   extracted wires.

The slice sets ``ECO_CORNER_ROUNDS = 0`` and ``ECO_CORNER_KEEP = 1``, and
``make slice-eco`` then runs two more sessions, each after the one before
has ended, so that no two route sessions hold the slice at once:

#. The clean route (``flow/common/eco_clean.tcl``, ``5_5_eco_clean.log``)
   reads ``5_route.odb``. If ``eco_corner_left.txt`` lists nets, it
   destroys the wire of every signal net, keeps every net's guides,
   clears the stored pin access and runs the detailed router on the whole
   slice with the flow's arguments, as the route stage does, then the
   antenna repair. A violation left by the router, or an unrouted net,
   fails the stage. The result is written over ``5_route.odb`` and timed.
   Without findings the session changes nothing.
#. Threshold swaps for setup alone (``ECO_STEPS = setup``,
   ``5_6_eco_setup.log``) on ``5_route.odb``, since the routes move every
   wire's parasitics and can take a few ps of setup; a swap keeps every
   wire. Hold is not mended in this pass, since a delay cell would need a
   route again.

Two lighter forms of the clean route were tried on this session's ECO
and not kept (run slice-16-clean). With every wire in place and no net
frozen, the router reworked the whole slice in its first pass (25
minutes on 11 threads, 2,772 violations) and stopped in its third with
DRT-1231 on seven scan pins for which it found no access point. Routing
again only the nets on both sides of each finding, with every other net
frozen, took four to five minutes a round, and the findings went from 7
to 5, 5, 1, 1, 1 and 1 over six rounds, each round's last finding
against another frozen neighbour of the same rerouted net.

The corner check reads the technology LEF's convex corner spacing of each
layer from ``ECO_CORNER_SPACING`` (0.020 um on M2 and M3, 0.040 um on M4
to M7). Two rectangles of different nets on one layer face corner to
corner when neither gap between them is negative and one is positive.
They are too close when both gaps are under the spacing, one of the two
facing corners is a convex corner of its net's shapes on that layer, and
the other is a vertex of its net's shapes. The rectangles are the wire's
segments, its vias' boxes on the routing layers and the router's patches.
On the database of the trial route (run slice-13-eco-route) the check,
given each of the three new nets of sign-off's findings alone, found
exactly the four pairs that sign-off's routing check reported there.
Versions that asked for no corner, or for a convex corner on one side
alone, also found pairs that sign-off does not report there, such as
``u_control/u_pending/_09485_`` against ``_03373_`` on M2.

The router never routes a special net and takes its shapes as fixed, so
its workers find nothing to rip up outside the changed nets. Its first
pass still visits every area of the slice, which sets most of the time,
and the later passes work only where violations are left.

Note these limits of the tools, which decided how the script is built:

- Given the routed slice with a few nets cleared, the detailed router
  keeps the routed nets, but its first pass reworks every area of the
  slice and costs about as much as a pass of the full route (about 9 CPU
  hours on the slice of run slice-13-route). Freezing the untouched nets
  takes that pass to minutes.
- ``global_route -end_incremental`` destroys the detailed wires of the
  nets that it routes again, and it routes again some untouched nets
  beside the changed ones (80 to 89 in the runs before freezing). The
  incremental global route that the ECO starts for its own checks is
  therefore never ended, and the route session runs a plain
  ``global_route``, which skips special nets.
- When it writes its result, the detailed router destroyed the wire of
  every frozen net that was still attached (all 58,204 checksums differed
  in the first trial), so the wires are detached for the route.
- The router stops with DRT-0218 on a special net that has guides.
- The router does not hold a new wire to the convex corner spacing
  against a frozen shape: the first trial route had four such
  violations, which sign-off's routing check found (run
  slice-13-eco-route). Leaving the 11,405 nets whose guides come within
  2 um of a changed pin unfrozen gave 2,201 violations after the first
  pass, so only the nets that the corner check finds are routed again.
- A second ``global_route`` and ``detailed_route`` in the same session
  stopped with DRT-0218 on each net that the corner check had found,
  with or without their old guides, so each round runs in a session of
  its own. Each session waits for the one that it starts, so after four
  routes five sessions hold the slice in memory at once. In run
  slice-13-eco-final the kernel killed a detailed route of the top
  (25 GB) that ran beside them for lack of memory; the ECO's sessions
  were not measured. Looping over the route sessions from the ECO's
  first session would keep two alive, and has not been written.
- The corner check's findings fell from 4 to 2, 1 and 0 over four routes
  in run slice-13-eco-final, the most that ``ECO_CORNER_ROUNDS = 3``
  allows, so a route with other thread counts or inputs may end the
  stage with findings left. On the routed slice of run slice-15-rebuild
  they stayed at 7, 5, 4 and 6 over four routes; with ten rounds allowed
  the kernel killed the fifth route's session for lack of memory (six
  sessions at once, about 9 GB each). The slice flow therefore keeps the
  first route's findings and routes the whole slice again in the clean
  route above.
- With pin access stored for the untouched cells and none for the new and
  swapped ones, the router finished and then stopped with signal 11 in
  ``dbITerm::setAccessPoint`` while it wrote its result.
- ``filler_placement`` with only the fill masters that the input used
  stopped with DPL-0050 at a gap next to an SLVT cell.
- The database's path iterator skips the router's patches, so
  ``freeze_net`` reads them from the wire's opcodes.
- The resizer drops the detailed wires of every net that it changes, so
  the incremental mode makes its changes through the database alone. In a
  trial session, folding all 88 tied cells of the slice and then
  ``repair_tie_fanout`` added 718 tie cells and dropped the wires of 744
  nets.
- ``extract_parasitics`` rewrites the wires that it reads. With extraction
  in the same session, the router stopped with DRT-0206 on dozens of nets
  that the ECO had not touched, so the first extraction runs in a session
  of its own (``5_4_eco_extract.log``), and the last comes after
  ``5_route.odb`` is written.
- ``repair_timing`` has no corner option, so in the full mode hold is
  repaired at both corners, not only at FF.
- If the new cells do not fit into the gaps between locked cells
  (DPL-0036), the neighbours are freed and legalized again. Their nets
  are then routed again too, and the report counts the cells that moved.

Report and settings
~~~~~~~~~~~~~~~~~~~

``eco.txt`` in the reports folder holds the figures of the ECO's sessions
and its clean route (kept apart as ``eco_route.txt``) followed by those of
the setup pass (``eco_setup.txt``), and the logs are ``5_4_eco.log``,
``5_5_eco_clean.log`` and ``5_6_eco_setup.log``:

.. list-table::
   :header-rows: 1

   * - line
     - contents
   * - ``before``, ``after``
     - worst slack, total negative slack and failing endpoints of setup
       and hold at each corner, register clock pins over
       ``ECO_CLOCK_SLEW`` and pins over their slew limit at SS
   * - ``setup margin``, ``hold margin``, ``tied cells``, ``clock slew
       limit``
     - the changes of the incremental mode: threshold swaps, delay cells,
       folded tied cells and moved clock pins, with the endpoints left
       short
   * - ``cells new or resized``
     - the cells that the ECO added or resized, the untouched cells that
       legalization moved, and the nets that were routed again
   * - ``nets frozen``
     - the nets held during the route, the nets that the route session
       routed, and its time
   * - ``corner check after route``
     - the nets routed in that session, the frozen nets found closer than
       the corner spacing, and each finding with its layer, nets, gaps
       and place
   * - ``route``
     - the nets of the next round
   * - ``detailed route violations``
     - the router's count after the ECO's last route, from
       ``eco_drc.rpt``

The stage fails, and ``slice-final`` does not run, when an input is
missing, when a command fails, when a frozen net's wire changed, or when
the router leaves a violation or an unrouted net. A failed result is
written to ``eco_failed.odb`` for you to inspect, and ``5_route.odb`` is
then left as it was. Misses that the ECO could not mend do not stop the
stage. You read them in the ``after`` lines.

These settings change the inputs:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``ECO_MODE``
     - ``incremental``
     - ``threshold`` or ``full`` for the other modes
   * - ``ECO_STEPS``
     - ``setup hold ties clocks``
     - the steps of the incremental mode
   * - ``ECO_INPUT``
     - ``5_3_fillcell.odb``
     - the routed database, in the flow's results
   * - ``ECO_SDC``
     - ``5_route.sdc``
     - its constraints, copied to ``5_route.sdc`` when they differ
   * - ``ECO_SPEF_DIR``
     - none
     - a folder with one ``CORNER.spef`` for each corner in ``CORNERS``
       (such as sign-off's ``parasitics`` folder), read in place of the
       first extraction
   * - ``ECO_CORNER_SPACING``
     - none, required when nets are routed
     - each routing layer and its convex corner spacing in microns
   * - ``ECO_CORNER_ROUNDS``
     - none, required when nets are routed
     - the routes after the first that the corner check may ask for

Results on the slice of run slice-13-route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran on ``5_3_fillcell.odb`` of run slice-13-route with four
threads, reading the flow's extraction of that database through
``ECO_SPEF_DIR``. The causes of the four sign-off misses are these:

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - mend
   * - setup at SS, -0.023 ps
     - the threshold mode's swaps were timed on global routes
     - 19 swaps, 5 ps margin
   * - hold at FF, -6.2 ps
     - a scan connection from ``line_copy[11].line_q[32]`` straight to
       the SI pin of ``line_copy[39].line_q[26]``, whose clock arrives
       49 ps later through another gated branch. No cell on the path
       can be swapped.
     - an ``HB2xp67`` in front of the SI pin, and an ``HB1xp67`` at 12
       more endpoints under 6 ps, two of them link inputs
   * - clock slew at TT, 70.3 ps
     - ``copy_undo_q`` hangs on the branch net
       ``clknet_3_5__leaf_clk_regs``, which drives 13 leaf buffers over
       90 um (39 fF) at 74 to 124 ps of slew at SS. It is the one
       register on that net. An SLVT driver would take its slew at TT
       from 65.3 to 61.7 ps in the ECO's timing, where sign-off reads
       70.3 ps, and cost 5 ps of setup.
     - the register moved onto ``clknet_leaf_17_clk_regs``, 5.7 um from
       its buffer
   * - slew at SS and TT, 36 pins
     - the ``INVx1`` ``u_control/u_pending/_17339_`` of a tied input
       drives them at 529 ps at SS. An SLVT inverter would still give
       371 ps.
     - folded into a ``TIEHIx1``

With every step, the ECO made 19 swaps and 14 new cells (13 delay cells,
two of them at link input ports, and the tie cell), legalized them, and
cleared the wires of 16 of the 29 nets that it touched. Before the route
was frozen, the incremental global route cleared 89 more, and in two runs
the detailed router's first pass reached 20% after 26 and 27 minutes. The
second reached 30% after 37 minutes with 1,257 violations, whose cause was
not read, since the router writes its report only at the end. Both runs
were stopped.

With the untouched nets frozen, the first session wrote
``eco_unrouted.odb`` after 5 minutes. Its route session stopped at the
wire check, since the wires were not yet detached, and was run again on
that database with the same settings (``ECO_ROUTE=1
ECO_INPUT=eco_unrouted.odb``, log ``5_4_eco_route3.log``) once the detach
and the fill list were in place:

.. list-table::
   :header-rows: 1

   * - step of the route session, four threads
     - result
   * - freeze
     - 58,204 nets in 53 s, 51 signal nets left without wires
   * - ``global_route``
     - 29 nets in 5 s
   * - ``detailed_route``, first pass
     - 35 violations, then 1, 4, 1, 1 and 0 in the next five passes
   * - ``detailed_route``, in all
     - 505 s (399 s in the run before, on a less loaded machine)
   * - thaw and wire check
     - 10 s, no frozen wire changed
   * - antenna check, fill, ``check_placement``
     - no violation, 106,888 fill cells
   * - session, with the extraction and timing after
     - 870 s

The stage was then run once more in one piece with the committed script
and the same settings. It took 1,128 s on four threads, 598 s of them in
the route session and 484 s in the router, and gave the same figures
below. Sign-off was run on the database of the earlier route session.

A trial on the input with 29 nets spread over the slice cleared and
routed in the same way took 11.5 minutes in the router, 5 minutes of them
in its first pass. The figures of ``eco.txt`` on the extracted wires are
these:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after every step
   * - setup at SS, ``scan_en`` low
     - -14.3 ps, 26 endpoints
     - -6.8 ps, 3 endpoints
   * - hold at FF
     - -6.2 ps, 1 endpoint
     - +0.8 ps
   * - register clock pins over 60 ps of slew at SS
     - 1
     - 0
   * - pins over their slew limit at SS
     - 36
     - 0
   * - detailed route violations
     - 0
     - 0

The swaps, chosen 5 ps past zero before the route, no longer cover the
rerouted nets on three endpoints, which were not read before the time
ran out.

With ``ECO_STEPS=setup`` the stage made the 19 swaps alone, wrote the
database in 498 s, and the flow's ``do-finish`` and ``do-gds`` followed:

.. list-table::
   :header-rows: 1

   * - figure, from ``eco.txt`` on the extracted wires
     - before
     - after
   * - setup at SS, ``scan_en`` low
     - -14.3 ps, 26 endpoints
     - +5.5 ps
   * - hold at FF
     - -6.2 ps, 1 endpoint
     - -6.2 ps, 1 endpoint
   * - register clock pins over 60 ps of slew at SS
     - 1
     - 1
   * - pins over their slew limit at SS
     - 36
     - 36

``signoff run signoff/rau_slice.toml --only lock,routing,slack,clocks,electrical``
on the resulting ``6_final.odb`` (``build/signoff/eco``) gave:

.. list-table::
   :header-rows: 1

   * - check
     - run slice-13-route
     - swaps alone
   * - setup at SS
     - -0.023 ps, 1 endpoint
     - +5.9 ps
   * - hold at FF, both modes
     - -6.2 ps, 1 endpoint
     - -6.2 ps, 1 endpoint
   * - clock slew at TT
     - 70.3 ps at 1 of 10,322 pins
     - 70.3 ps at 1 of 10,322 pins
   * - slew at SS and TT
     - 36 pins, 0.542 ns at SS
     - 36 pins, 0.542 ns at SS
   * - routing
     - pass
     - pass

An earlier run of the swaps alone, timed on the budgets of
``5_route.sdc``, met setup but missed the output budget of
``up_data[179]`` by 2.5 ps at sign-off, which is why the functional SDC is
now sourced again.

The routed ECO with every step was finished with the flow's ``do-finish``
and ``do-gds``, and ``signoff run signoff/rau_slice.toml --only
lock,routing,slack,clocks,electrical -j 4`` ran on its ``6_final.odb``
(``build/signoff/eco2``):

.. list-table::
   :header-rows: 1

   * - check
     - swaps alone
     - every step, frozen route
   * - slack, 36 items (setup and hold, both modes and corners)
     - fail, hold at FF -6.2 ps
     - pass, setup +4.1 ps, hold +0.8 ps
   * - electrical, 13 items (slew and capacitance)
     - fail, 36 pins over the slew limit
     - pass
   * - routing, 7 items
     - pass
     - fail, 4 corner spacing violations
   * - clocks
     - fail, 70.3 ps of clock slew at TT
     - pass

The ECO's own timing reads -6.8 ps of setup at SS on its extraction, where
sign-off passes setup. The four routing violations are these:

.. code-block:: text

   Corner Spacing/M2: u_control/u_line_buffer/_02676_ and u_control/u_line_buffer/_02692_ at 11.149 217.017 um
   Corner Spacing/M2: u_control/u_line_buffer/_02692_ and u_control/u_line_buffer/_07612_ at 12.989 218.493 um
   Corner Spacing/M3: u_control/u_pending/_03373_ and u_control/u_pending/_03431_ at 63.099 228.899 um
   Corner Spacing/M3: u_control/u_pending/_03373_ and u_control/u_pending/table_entry[20].load_here at 63.891 252.318 um

The detailed router counted none of them. In each pair one net is among
the 29 that the ECO routed (``_02692_`` and ``_03373_``, the nets that had
no wires in ``eco_unrouted.odb``), and the other was frozen. The router
did not hold the new wires to the corner spacing rule against the frozen
shapes, so the frozen route is not yet a sign-off route. A likely mend is
to leave the nets near the changed ones unfrozen, so that the router
checks and reroutes them as it does in the flow, which has not been tried.

Hand-off views
--------------

``make slice-views`` writes the views that the top reads, next to the
final netlist, SPEF, SDC and GDS in the flow's results folder:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rau_slice.lef``
     - the abstract: the die, the signal pins, the M6 straps as the supply
       pins, and an obstruction over M1 to M5 that leaves a strip open in
       front of each pin edge
   * - ``rau_slice_slow.lib``, ``rau_slice_typical.lib``,
       ``rau_slice_fast.lib``
     - timing models at SS, TT and FF from the routed slice and its SPEF
   * - ``6_final.v``, ``6_final.spef``, ``6_final.sdc``, ``6_final.gds``
     - netlist, parasitics, constraints and layout of the routed slice

Each Liberty view is written in an OpenROAD session that has its corner
alone. With several corners loaded, the fast view would get the slow
clock-to-output, which hides hold misses at the top. The views are
written from the functional SDC without ``set_driving_cell``, because
``write_timing_model`` would otherwise count the clock port's driver into
every arc.

Layout pictures
---------------

The flow draws the slice in an offscreen OpenROAD session.
``make slice-report`` writes ``slice_place.png`` of the placed slice, with
its cells, SRAMs, their keep-outs and the ports, and the final stage
writes ``slice_route.png`` with the signal wires added. Both are 360
pixels wide and land in the flow's reports folder.

You can draw any slice database, for example that of a stopped run, with
the same scripts::

    make slice-picture ODB=build/flow/results/asap7/rau_slice/base/5_2_route.odb \
        PNG=build/pictures/slice_route.png

The routed view is drawn as soon as one signal net has wires, and the
placed view otherwise. ``make top-picture`` takes the same arguments for a
top database. It draws the top's routed view, which serves a placed top
as well, and writes the clock nets alone next to it with ``_clock`` added
to the name. Either target fails when the database cannot be read or no
picture was written.

The pictures are drawn with the viewer's detailed view on. Without it the
viewer leaves out every cell under about a pixel. A 0.27 um row was just
over that size at 360 pixels across the 84.888 um strip of run
slice-07-place, and falls just under it across the 92.88 um strip, so the
placed pictures of both placements in run slice-11-padding showed the
SRAMs alone. Note that a port is drawn only while its net and the pin
names are visible, so the placed view turns both on, although the nets
have no wires yet at that stage.

The routed view of run slice-12-route (``runs/slice-12-route.png``) was
drawn from its ``5_2_route.odb`` with ``make slice-picture``.
