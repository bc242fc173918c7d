Protocol models
===============

Two Murphi models check the ownership, ordering and replay rules of the
slice against *Acton-RAU interface*. The message model
(``formal/rau_messages.m``) follows every message between the host, the
unit and the remote side, one message at a time. The slice pipeline model
(``formal/rau_slice_pipeline.m``) steps one slice cycle by cycle with all
of its tables. Both are kept at the smallest size at which requests
collide, and both check the same four properties: ownership of a line,
the data that each operation returns or writes, the order of the
operations on a line, and freedom from deadlock.

Running the models
------------------

You run every model check from the repository root with

.. code-block:: sh

   make model

The target generates a verifier with ``rumur`` for each run, compiles it
with ``gcc -std=c11 -O2 -mcx16`` and runs it on two threads under a
``timeout`` of 300 s. Each run sets a few constants of its model file, so
one file serves several runs. Files, verifiers and logs go to
``build/formal/``. A run prints ``PASS`` or ``FAIL`` with its state count
and time, and the target ends with a summary. A run fails when the
verifier reports an error, does not finish in 300 s or prints no state
count. Compiling a verifier takes up to a minute and a half, so the whole
target takes about 15 minutes. It is not part of CI.

Every run lists scenarios (Murphi ``cover`` properties) that it must
reach, such as two parked requests to one line or a lost compare-swap
retried while another operation waits. A cover that is never reached is
an error, so a run cannot pass by missing the case that it was written
for. A cover that a run cannot reach by construction is written to hold
trivially in that run.

Common rules
------------

Both models use the same abstractions.

- Lines are a Murphi scalarset, so the checker treats lines that differ
  only by name as one state. Every line hashes to the one slice.
- The host is well behaved. It has one RFO of a line outstanding at a
  time, sends no RFO for a line that it holds or is writing back, and
  writes back only lines that it holds. ``ERROR`` is therefore never
  expected, and an ``ERROR`` case in the unit is an assertion.
- An atomic is a fetch-and-add of one, run natively or as the
  compare-swap loop of the interface. In the message model each request
  says whether it is native, which also covers a configuration packet
  that changes the window's mask while the operation is in flight.
- A message that a state does not expect is an error: a response for a
  tag with no request, ``RFO_DATA`` for a line that is held or was not
  requested, ``WB_DONE`` with no writeback, a remote response for an entry
  that is not waiting, a snoop response with no snoop, ``RECALL`` for a
  line that the host neither holds nor is writing back.
- The order of operations on a line is kept in a ghost queue, in the
  order in which the table matched them. When an operation takes effect
  at the remote side it must be the oldest one left on its line. An
  operation takes effect with its native request, with the compare-swap
  that ends its loop, with its ``READ`` (RFO) or with its ``WRITE``
  (writeback), or at once when a writeback changed no word.
- Deadlock is checked two ways. The checker flags a state from which
  every rule leads back to the same state, and a ``liveness`` property
  requires that from every reachable state some path reaches a state in
  which the host has no request, writeback or snoop outstanding. Lines
  that the host holds may stay held.

Message model
-------------

The host, the top with its slice, and the remote side exchange messages
over credit-based channels. Each channel joins the top's buffer and the
slice's buffer of one class into one queue, with the sender holding one
credit for each free place. A receiver returns the credit when it takes a
message. The channels are ``host_req`` with the request class,
``host_wb`` with the writeback class, ``host_snp`` with the snoop class,
``su_rsp`` with the remote response class, the host response class with
``host_rsp``, the snoop response class with ``host_snprsp``, and the
first-issue and other scale-up classes, each with ``su_req``. The remote
side takes a request from the head of either scale-up class in any order,
which covers every order of the flit packer.

The slice keeps the pending entries with head and tail, the wait-list
links, the parking queue, the operand slots, the snoop-hold queue and the
line copies, each changed in one step per message. A second node at the
remote side can add one to any word once in a run, which makes a
compare-swap lose.

.. list-table::
   :header-rows: 1

   * - item
     - interface
     - model
   * - pending entries
     - 40
     - 2
   * - operand slots
     - 64
     - 3
   * - line copies, ``RECALL`` when free copies are at most
     - 64, 4
     - 1, 0
   * - snoop-hold queue
     - 4
     - 1
   * - lines, words of a line, values of a word
     - any, 8, 2^64
     - 2, 2, 2
   * - host atomics outstanding, snoops outstanding
     - any, any
     - 1 or 2, 1
   * - places in each channel
     - 1 to 4
     - 1

The checks, besides the common ones:

- Ownership. A line has at most one copy. ``RFO_DATA`` reaches the host
  only for a line that it requested and does not hold. A line that the
  host holds has no RFO in the unit. A held snoop waits for an operation
  on its line that was pending when the snoop arrived, and it is released
  as soon as no such operation remains.
- Data. Every atomic returns the value that the remote word had when the
  operation took effect. ``RFO_DATA`` equals the line as its ``READ`` found
  it. A ``WRITE`` masks exactly the words that the host changed and
  carries the host's values, so a word changed at the remote side while
  the host held the line keeps that change.
- Credits. For every channel, the sender's credits and the messages in
  the channel add up to the channel's places.

The runs:

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``messages_atomics``
     - two host atomics, native and emulated, to two lines, with snoops,
       the second node's write and one link reset
   * - ``messages_lines``
     - one atomic at a time, RFOs, writebacks and ``RECALL``, with the
       second node's write and one link reset
   * - ``messages_line_snoops``
     - one native atomic at a time, RFOs, writebacks, ``RECALL`` and
       snoops
   * - ``messages_response_credit``
     - as ``messages_atomics`` without reset, but the slice takes a remote
       response only when it has the credit for the message that follows
       it. The run passes only if the checker finds the deadlock.

The message model leaves out configuration packets and remote nodes,
32-bit operations, opcodes other than the fetch-and-add, ``ERROR``, the
top's own responses, flit pairing, more than one slice, beat timing and
the delay of a credit pulse. RFOs, writebacks and snoops together with
two host atomics do not fit in five minutes, so the runs split them as the
table shows. Because the host may write a line back at any time, the
liveness property does not show that ``RECALL`` alone gets lines back from
a host that waits to be asked.

Slice pipeline model
--------------------

One rule of this model is one clock cycle of the slice. In each cycle the
environment delivers at most one down-link beat, chosen among a new host
request, RFO, writeback or snoop, the next beat of a writeback, a new
remote response and the next beat of a line response. It may also return
one up-link credit of the first-issue or the other scale-up class. Inside
the cycle, from the registered state at its start:

#. The up-link stage picks one beat, in this order: snoop response,
   first-issue request, host response, other scale-up request. A class
   needs its credit, and a message of three beats keeps its class until
   its last beat has left.
#. The table takes one event, the first that can be taken in this order:
   a complete remote response, a snoop, a complete writeback, the advance
   of an entry whose head operation is done, a request, the oldest parked
   request. Tag match and allocation happen in this cycle and are seen by
   the next one.
#. The delivered beat is captured in its input buffer and can reach the
   table from the next cycle.

The tables are those of the interface: entries with line, head and tail,
the wait-list links in the slots, the parking queue, the operand slots,
the snoop-hold queue and the one-place ``RSP_I`` register, the line copies
with their reservation and ``RECALL`` marks, and the input buffers of the
four down-link classes counted in beats. No data values are kept. Instead,
every scale-up request carries the slot that sent it, and the remote
response must reach that same slot at the head of its entry. A remote
response to an atomic says whether the loop goes on, which covers both
the first step of an emulated atomic and a lost compare-swap.

.. list-table::
   :header-rows: 1

   * - item
     - interface
     - model
   * - pending entries
     - 40
     - 2, or 1 in ``pipeline_one_entry``
   * - operand slots
     - 64
     - 3
   * - line copies, ``RECALL`` when free copies are at most
     - 64, 4
     - 1, 0
   * - snoop-hold queue
     - 4
     - 2
   * - slice input buffers: request, writeback, snoop, response
     - 2, 3 beats, 2, 4 beats
     - same
   * - top buffers of up-link classes 2 and 3
     - 1 beat each
     - same
   * - snoop response credit
     - 1
     - 1, back three cycles after use
   * - host response credit
     - 1 beat
     - not limited
   * - lines
     - any
     - 3 in ``pipeline_table``, 2 in the others
   * - host atomics outstanding
     - any
     - 3 in ``pipeline_table``, 1 in the others
   * - host snoops outstanding
     - any
     - 1

The checks, besides the common ones:

- Ownership. A line has at most one entry and at most one active
  operation. Every operation that waits or runs has its line's entry. A
  held snoop waits for an operation on its line that was pending when the
  snoop arrived, and it is released as soon as no such operation remains.
  ``RSP_I`` is given only when no operation on the line is waiting or
  running. A line
  has at most one copy, and ``RFO_DATA`` comes from the copy that its RFO
  reserved.
- Data. A remote response reaches the operation that sent the request,
  and an entry never has two scale-up requests outstanding.
- Miss bound. A request is watched when, as its beat is captured, nothing
  is parked, an entry and a slot are free, an RFO also finds a free line
  copy, and no other message waits in the slice's input buffers. Counting
  only cycles in which the first-issue class has credit, its first-issue
  beat must leave within 5 cycles of capture. The nominal miss path takes
  2 of those cycles (table, then up-link register), and the other 3 are
  the spare cycles of the 10-cycle bound.

The runs:

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``pipeline_table``
     - 2 entries and 3 lines, three host atomics, snoops, no RFOs
   * - ``pipeline_lines``
     - 2 entries and 2 lines, one atomic at a time, RFOs, writebacks,
       ``RECALL`` and snoops
   * - ``pipeline_one_entry``
     - as ``pipeline_lines`` with 1 entry, so that RFOs and writebacks
       also park

The runs were also made with top buffers of 2 and 3 beats for up-link
classes 2 and 3, and passed with 969,206, 458,956 and 159,884 states.

The pipeline model leaves out data values, the top and its down-link
arbitration (every order of beats is offered instead), reset, clock gating
and ``idle_req``, and the SRAM port timing of the slice RTL, whose events
take more than one cycle. It follows the interface, where an event is
matched in the cycle in which the table takes it.

Decisions
---------

The interface does not settle the following points. The models use the
rules below, which belong in the interface together with the fixes that
follow.

.. list-table::
   :header-rows: 1

   * - point
     - rule in the models
   * - when an operation is pending, for ``RSP_I``
     - From the cycle in which the table matches it until its entry frees.
       A parked request is not pending, because the host cannot order its
       snoop against a request on another channel.
   * - which operations a held snoop waits for
     - Those that its line's entry holds when the table takes the snoop.
       The snoop is released when the last of them retires, whatever has
       joined the entry since.
   * - when the oldest parked request is matched again
     - In any cycle in which it gets the table and would not park again,
       that is, its line has an entry or an entry is free.
   * - when a message arrives
     - When its last beat is captured. A request that completes while a
       writeback to its line is still arriving goes first, and the
       writeback then runs behind it.
   * - events that cannot be taken
     - A snoop with no room in the hold queue, a writeback or request with
       no free slot, and an RFO with no free copy do not stop events of
       lower priority.
   * - order of first-issue requests in a slice
     - In the order of their allocation. Picking the lowest entry first
       lets younger misses hold an older one back beyond the bound.
   * - priority of the up-link classes in a slice
     - Snoop response, first-issue request, host response, other
       scale-up request, with one message of each class in flight.
   * - when an RFO's entry frees
     - At the table's next advance event after the last beat of
       ``RFO_DATA`` has left.
   * - RFO of a line that has a copy
     - Checked when the RFO reaches the table. A well-behaved host never
       sends one, because a copy frees in the cycle in which ``WB_DONE``
       leaves.
   * - ``RECALL`` that crosses the line's writeback
     - The host ignores a ``RECALL`` for a line that it is writing back.
   * - lines held by the host at a link reset
     - The reset clears the line copies, so the host drops the lines that
       it holds without a writeback. A later writeback of such a line
       would get ``ERROR``.

Counterexamples
---------------

Each counterexample below broke a rule of the interface as written. The
models now contain the rule that fixed it, and each one is a case for the
testbench. The state counts are those at which the checker found the
case with the fix taken out again, in one run each.

Writeback parked behind an RFO that waits for a copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model (``messages_lines``, deadlock after 18,697
states). The interface parks an RFO that finds no free line copy, and
every later arrival parks behind it.

#. An emulated atomic to line A allocates an entry.
#. An RFO to A hits that entry and reserves the only copy.
#. An RFO to B misses and finds no free copy, so it parks.
#. The atomic and the RFO to A finish, and the host now holds A.
#. The host writes A back. The writeback parks behind the RFO to B.
#. ``RECALL`` for A goes out. The RFO to B waits for the copy of A, which
   only the parked writeback can free, and nothing on the slice moves
   again.

With the fix, an RFO reserves its line copy when it reaches the table,
whether it then hits, misses or parks. An RFO that finds no free copy is not taken
from the slice's request buffer, and its credit is held, until a copy
frees. Writebacks are never held behind a copy. The cost is that the
request class of that slice, and with it ``host_req``, waits while every
copy is held, which ``RECALL`` makes rare.

In the testbench case, the host takes ``RFO_DATA`` for 64 lines of one
slice and keeps them, sends an RFO for a 65th line of that slice, then an atomic to
that slice, then writes one of the 64 lines back. It ignores ``RECALL``. The
host must then see ``WB_DONE``, ``RFO_DATA`` for the 65th line and the
atomic's response, in that order.

Snoop held on an entry that frees in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model (``pipeline_table``, invariant "a held snoop
waits for an entry" after 1,799 states) while the up-link stage freed an
entry in the cycle in which its last response left and the table matched
against the registered entries.

#. Cycle 0: an atomic to line A is captured. Cycle 1: it allocates entry
   0. Cycle 2: its first-issue request leaves.
#. Cycle 3: the remote response is captured. Cycle 4: a snoop to A is
   captured, and the table takes the response.
#. Cycle 5: the ``ATOMIC`` response leaves and entry 0 frees, releasing
   the snoops held for A. In the same cycle the table takes the snoop,
   still sees entry 0 and holds the snoop. It is never answered unless
   another operation on A finishes later.

Request appended to an entry that frees in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model (``pipeline_table``, invariant "every waiting
operation has its line's entry" after 1,072 states), with the same stage
timing as above. A second atomic to A takes the table in the cycle in
which the first one's ``ATOMIC`` response leaves. It hits entry 0 and is
appended behind it, while the up-link stage frees the entry. The second
atomic is never issued or answered, and its slot is lost.

The fix for both cases is that an entry advances to its next operation,
or frees, only as an event of the table, after the final response of its head
operation has left. The table takes this event after writebacks and ahead
of requests. A snoop or request that meets the entry before the event is
held or appended as usual, and the event then releases or starts it. A
second rule was also checked and passes: the table's match in a cycle
sees an entry that the up-link stage frees in that cycle as free. The
models use the first rule.

The testbench case sends an atomic to line A and a snoop to A, and sweeps
the snoop's arrival at the slice over a window of cycles around the remote
response, so that in one of them the table takes it in the cycle in which
``ATOMIC`` leaves. Every snoop must be answered. The same sweep is run
with a second atomic to A in place of the snoop, and both atomics must be
answered, the second with the value that the first wrote.

Held snoop on a line that stays busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface first held a snoop until its line's entry freed. An entry
that keeps getting operations never frees, so the snoop, and every snoop
of its slice behind the full hold queue, waited for as long as the host
kept sending to the line. The models checked only that a held snoop kept
its entry, which that rule meets, and the liveness property is met as soon
as the host stops sending.

Both models now mark the operations that are pending when a snoop is held
and record the entry's tail slot. Two invariants ("a held snoop waits for
a pending operation on its line" and "a held snoop waits only while an
operation pending at its arrival remains") and an assertion at the
release check the new rule. A cover requires an operation to join a line
with a held snoop. With the entry-frees release put back,
``pipeline_table`` fails the first invariant after 859 states and
``messages_atomics`` after 14,216. With that invariant also removed, they
fail the second after 11,468 and 5,893 states. In the pipeline trace an
atomic to A allocates an entry, a snoop to A is held, a second atomic to A
joins the entry after the first one's remote response, and the snoop is
still held after the first atomic retires.

The testbench case is the phase of ``hazards`` in which four lines of one
slice keep two ADDs outstanding each while they are snooped.

Miss bound conditions
~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with the interface's conditions for the
10-cycle bound (free entry, free slot, nothing parked).

- ``pipeline_lines``, after 20,805 states: an RFO to B is captured while
  the RFO to A holds the only copy. It waits in the request buffer and
  does not leave within the bound.
- ``pipeline_lines`` with three lines, after 36,269 states, with a free
  copy required as well: the RFO to C holds the only copy, an RFO to A
  waits in the request buffer for a copy, and an atomic miss to B that
  is captured behind it waits with it.
- ``pipeline_table``, after 147,774 states, with first-issue requests
  sent lowest entry first: a miss in entry 1 is passed by younger misses
  in entry 0 each time that a credit returns.

With the fix, the bound is stated for a miss that meets the interface's
conditions, finds a free line copy if it is an RFO, and has no earlier
message waiting for its slice's table. First-issue requests leave a slice in the order of their
allocation. With these, every run meets the 5-cycle share of the slice.
At full size the earlier messages can be four remote responses, two
snoops and a writeback, each taking the table ahead of a request.

In the testbench, the miss-latency monitor applies the 10-cycle assertion
only to misses that meet these conditions. One case holds all 64 copies
of a slice and sends a miss to that slice behind an RFO to it. The miss
must leave after a writeback frees a copy, and no assertion may fire.

Remote response waiting for up-link credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the credit loop of the design review (DR-6), kept as the run
``messages_response_credit``, in which the slice takes a remote response
only with credit for the message that follows it. The checker finds the
deadlock after a few thousand states (1,599 to 21,428 in three runs). The
count changes from run to run, because two threads explore in no fixed
order.

#. Emulated atomics to lines A and B allocate both entries.
#. The read step of A returns, and the compare-swap of A fills the other
   scale-up class.
#. The first-issue request of B runs at the remote side, and its response
   fills the remote response channel.
#. The slice leaves the response of B in the channel because the other
   class has no credit, and the remote side cannot run the compare-swap
   of A because the response channel has no credit.

The interface rule, that the slice takes every remote response in one
step, passes in ``messages_atomics``.

Results
-------

Results of ``make model`` on two threads:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - ``messages_atomics``
     - 2,026,716
     - 9,529,374
     - 84
     - pass
   * - ``messages_lines``
     - 2,950,236
     - 13,685,410
     - 115
     - pass
   * - ``messages_line_snoops``
     - 2,100,649
     - 8,001,056
     - 81
     - pass
   * - ``messages_response_credit``
     - 1,599
     - 3,510
     - 0
     - deadlock found, as required
   * - ``pipeline_table``
     - 394,465
     - 2,384,940
     - 68
     - pass
   * - ``pipeline_lines``
     - 177,986
     - 1,088,242
     - 31
     - pass
   * - ``pipeline_one_entry``
     - 56,816
     - 359,658
     - 9
     - pass

Times include the liveness check. After the state space is explored,
``rumur`` proves the liveness property in passes whose number changes
from run to run, so a time can vary by a factor of two or more. The
longest run used less than half of its 300 s. The whole target took
9.5 minutes, most of it in compiling the verifiers.
