Verification
============

The top-level testbench ``rau_tb`` drives ``rau_top`` at its ports, with
the eight slices as RTL and tested where they stand. A host model and a
remote model sit on either side of the unit. Both obey the credit and
reset rules of the interface document, and both check every transfer that
they receive. The expected results come from a golden memory that applies
each operation in the order in which the host sent it, so the bench knows
nothing of how the unit is built. Where the interface leaves the order of
an atomic and a later writeback free, the bench accepts either serial
order (see Checks).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - module
     - file
     - job
   * - ``rau_tb``
     - ``tb/rau_tb.sv``
     - clock and reset, the runs, the miss-latency and idle monitors, the
       end-of-run checks
   * - ``rau_tb_host``
     - ``tb/rau_tb_host.sv``
     - host model: configuration packets, atomics, RFOs, writebacks and
       snoops, answers to ``RECALL``, the golden memory and the check of
       every response
   * - ``rau_tb_remote``
     - ``tb/rau_tb_remote.sv``
     - remote model: executes every request on its own memory per node,
       answers after a set number of cycles, checks every flit
   * - ``rau_tb_memory``
     - ``tb/rau_tb_memory.sv``
     - sparse 64-bit word memory, used for the remote side and for the
       golden copy
   * - ``rau_tb_pkg``
     - ``tb/rau_tb_pkg.sv``
     - opcodes, buffer counts, the slice hash and the atomic results
   * - ``rau_tb_gate_monitor``
     - ``tb/rau_tb_gate_monitor.sv``
     - bound to the kit's clock-gate cell, counts each slice clock's edges
       in the idle stretch (``make check-slice-gates`` only)
   * - ``rau_tb_table_monitor``
     - ``tb/rau_tb_table_monitor.sv``
     - bound to the slice's control, checks the pending table's load
       enable (``make check-slice-gates`` only)

The package must be compiled first. The bench uses no DPI, writes no
files and does not look inside ``dut``. The two monitors do look inside,
which sign-off's design check refuses in its bench (item
``bench/inside``), so they are not among the bench files of
``design.json`` and sign-off never runs them.

Monitors of the idle power
--------------------------

The idle power target rests on two things that the ports do not show:
every slice clock is gated while its slice is idle, and the flops of the
pending table are loaded only when there is work. ``make
check-slice-gates`` builds the bench with both monitors and runs
``test=idle``. It must end with ``BENCH PASS``, and the gate monitor must
report itself on all eight slice gates.

- No slice clock may have an edge in the 3000 cycles of the idle stretch.
  The stretch starts 200 cycles after the unit has answered everything,
  so every gate has closed by then.
- The pending table's ``load`` may be asserted only in a cycle in which a
  request or writeback waits at the table or a parked request is matched
  again. Any other load clocks the 57 flops of the lowest free entry for
  nothing.

``make check-slice-gates-case`` shows both failing: with slice 0's wake
term and slice 1's gate enable held at 1 (``gates_open_at_idle.tcl``),
exactly those two slices report 3000 edges, and with the table's ``load``
tied to 1 (``table_load_always.tcl``) every slice reports a load with
nothing waiting.

Running the bench
-----------------

You build the bench with Verilator from the repository root, together
with the RTL, the SRAM models and the kit's model of the clock-gate cell:

.. code-block:: sh

   verilator --binary --timing -j 3 --top-module rau_tb -Mdir build/tb/obj \
     rtl/*.v rtl/sim/*.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tb/rau_tb_pkg.sv tb/rau_tb_memory.sv tb/rau_tb_host.sv \
     tb/rau_tb_remote.sv tb/rau_tb.sv
   build/tb/obj/Vrau_tb +test=workload +period_ns=1

``+period_ns`` sets the clock period (1.0 ns when it is absent),
``+seed=N`` changes the random lines and operands, and ``+verbose`` prints
every transfer at the ports.

The same files build with Icarus Verilog for a four-state run, in which
the bench's check for unknown outputs after reset can fire:

.. code-block:: sh

   iverilog -g2012 -s rau_tb -o build/tb/rau_tb.vvp rtl/*.v rtl/sim/*.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     tb/rau_tb_pkg.sv tb/rau_tb_memory.sv tb/rau_tb_host.sv \
     tb/rau_tb_remote.sv tb/rau_tb.sv
   vvp -n build/tb/rau_tb.vvp +test=reset

Icarus prints a ``sorry`` line for each ``ifnone`` path of the kit's
cell model. You can ignore these, because the bench runs without delays.

A run prints its phases as it goes, one summary line for each model and
``BENCH PASS`` or ``BENCH FAIL`` as its last line. Each mismatch is printed
with its time, its cycle, the port, the transaction and what was expected
and seen. A run stops after 20 mismatches, when the unit holds work
without answering for several thousand cycles, and at its watchdog limit.

Models
------

The host grants 31 credits on ``host_rsp`` and ``host_snprsp`` from cycle 2
after each reset, unless a run asks for fewer, and returns each credit
three cycles after the response that used it. It sends a request,
writeback or snoop whenever it holds a credit for that channel. It answers
each ``RECALL`` with a writeback of the recalled line 12 cycles later (80
or 400 in parts of ``test=dr2``), and at the end of every run it writes
back every line that it still holds. While ``test=dr2`` and
``test=reset`` fill every line copy of a slice, the host leaves
``RECALL`` unanswered and writes every line back afterwards.

The remote model grants 31 ``su_req`` credits from cycle 2 after each
reset and returns a credit two cycles after each flit. It executes each
request when the flit arrives and answers it exactly N cycles after the
flit's cycle at the pins. An answer comes later only when two requests
arrive in one flit, since ``su_rsp`` carries one response a cycle, when
the unit has no ``su_rsp`` credit free, or when a run lowers N. The
answers leave in the order of ``su_req``, so after N is lowered an answer
that is due waits behind an earlier request's answer that is not. ``dr1``
places an answer right behind a ``WRITE`` acknowledgement in this way.
Each remote node executes a fixed set of opcodes natively (all nine,
none, or ``ADD``, ``XOR`` and ``SWAP``), and the windows point at nodes
whose set covers their ``native`` mask.

The bench also plays another node that writes the remote memory. Before a
writeback, with nothing else in flight on the line, it may change one word
of the line, as a node that wrote it after the RFO. In a compare-swap loop
it may add a step to the word after the probe and after each failed step,
a set number of times, so that the loop must retry while the operations
behind it wait.

Checks
------

Every response is checked against the golden memory. An atomic returns
the old value of its word, zero-extended for 32 bits, and ``RFO_DATA``
returns the line as it stood when the RFO was sent. ``WB_DONE``,
``CFG_DONE``, ``ERROR`` and ``RECALL`` must carry the tag and line that the
interface gives them, with zero in every other field. Every request and
snoop must be answered exactly once, and no response may come for a tag
that is not outstanding.

Every flit is checked at the remote side. Its reserved fields must be
zero, its tag must name the slice of the line and an entry below 35, and
no tag may have two requests outstanding. Because only one operation per
line is active, no line may have two requests outstanding either. An
atomic may go natively only to a node that executes it. A ``WRITE`` must
name a line with a writeback outstanding, go to the node that the line was
read from, and carry in its mask exactly the words that the host changed.

At the end of each run the remote memory of every node is compared word
by word with the golden memory, after every held line has been written
back. A write of an unchanged word shows up here as the loss of the other
node's update.

An atomic and a later writeback that changes its word may go in either
order until the slice's table has taken the atomic. The host model takes
the atomic's order as fixed only when the atomic was sent to a line with
no other atomic or RFO pending and a request of that line has since
arrived at the remote side. For the youngest atomic of each changed word
whose order is not fixed, the host model records the value and the word
that each serial order gives. Once the atomic and the writeback are both
answered, the returned value and the remote word must match one of the
two orders. Otherwise the bench prints a mismatch that names the atomic
and writeback tags and both expected outcomes. With the writeback first,
the golden word is replaced by the atomic's result on the written word.
The word is compared only while no later operation has changed it, and
the end-of-run compare covers it after that. Two atomics of one changed
word whose order is not fixed are a mismatch too, because the bench
models at most one.

The credits are checked at both partners. The unit may never hold more
credits than it has buffers, and it may send a response or a flit only
with a credit in hand. After each reset no credit pulse may come before
cycle 2, and the initial pulses must come exactly in the cycles that the
reset timeline gives (cycles 2 to 5 on ``host_req`` and ``su_rsp``, 2 and
3 on ``host_wb`` and ``host_snp``). At the end of a run every credit must
be back.

In ``dr1``, ``WB_DONE`` must reach ``host_rsp`` within the time that the
latency table of *Top level*, Miss path gives for a ``WRITE``
acknowledgement with the answer to an atomic of its slice 1 to 4 cycles
behind it, and that ``ATOMIC`` at most five cycles after the ``WB_DONE``.

Some requests are watched from their cycle on ``host_req`` to their first
half on ``su_req``, and each must take at most 10 cycles. A miss watched
under the bound's conditions counts only when the ports show that they
held:

- its own ``host_req`` credit came back two cycles after it, so nothing
  older held it in the top,
- no other request or snoop of its slice came in the 12 cycles before it,
- every writeback and remote response of its slice had left the top (its
  buffer's credit came back) at least 6 cycles before it,
- the remote model counted an ``su_req`` credit in the unit from the cycle
  before the miss could first reach the packer until it left.

The monitor does not leave out a miss behind older first-issue requests
at the flit packer, which the interface's conditions leave out, so it
applies the bound in more cases than the interface states it for. The run
prints how many it counted and how many it left out. When a slice is
idle, the first 35 misses sent to it must name each of its entries once,
since each takes the lowest free entry and none frees before the last
arrives. A slice whose copies are all free, after a reset or once the
host has written every line back, must give ``RFO_DATA`` to 64 RFOs
before the host writes any line back. Once it holds all 64 copies and the
host leaves ``RECALL`` unanswered, every held line must get one
``RECALL`` within 2000 cycles, because the slice recalls each held copy
once while four or fewer are free. In four-state simulation no valid or
credit output of the unit may be unknown after reset.

A snoop must get ``RSP_I_HELD`` while an entry holds its line, whichever
entry that is and whichever place of the snoop-hold queue it waits in,
and never before the remote answer of the entry's operation. It must get
``RSP_I`` once the entry is free, although the free entry still stores the
line. While the host keeps sending ADDs to a snooped line, the held snoop
must still be answered within the time given under Rules where the
interface leaves a choice. Snoops that wait in the slice behind the full
hold queue must be answered at most 30 cycles after the queue's first
answer. The later ADDs are checked like every atomic, and their values
show that they kept their order. When the table is full, requests are
parked and the host holds back its response credits, each single credit
frees exactly one entry. The oldest parked request must then take that
entry and leave on ``su_req``
within 150 cycles, and the next parked request must stay where it is.
When the next parked request is to the same line, it must join the entry
instead, so a snoop of the line must wait for the remote answer of both.
A writeback that reaches the slice while a second snoop waits behind the
first one's ``RSP_I`` must still be matched with its own line, so the
second snoop, to a free line, must get ``RSP_I``.

Rules where the interface leaves a choice
-----------------------------------------

The interface leaves a few outcomes open at the ports, and the bench
takes the following rules at those points.

- A snoop and a request to the same free line, sent in the same cycle,
  may get either snoop result. The interface fixes the result only for
  their arrival at the slice in one cycle, and the two channels can reach
  the slice in either order.
- A request and a writeback to one line are sent at least 16 cycles apart,
  and the golden memory orders them as sent. Each channel is in order, but
  the channels are not ordered among themselves. Only ``hazards`` and
  ``overtake`` send them closer.
- An atomic and a later writeback of its word may end in either serial
  order while the bench cannot tell that the slice has taken the atomic,
  as described under Checks.
- After every reset the bench sends a configuration packet for each
  window before any atomic or RFO, because the interface does not say
  whether a reset clears the window registers.
- The upper 32 bits of the operand and compare fields of a 32-bit
  operation are sent as zero.
- A writeback that changes no word must cause no ``WRITE``.
- A ``READ`` may share a flit with an atomic.
- The host never sends an RFO of a line while its earlier RFO or
  writeback of that line is outstanding.
- A second writeback of a line, sent while the host's first writeback of
  it is still outstanding, gets ``ERROR``. The interface answers
  ``ERROR`` for a line without a copy, and the bench counts a copy that is
  being written back as gone.
- A ``RECALL`` may come before the ``RFO_DATA`` of its line, because
  responses come in any order. The host then writes the line back once it
  has arrived.
- The interface gives no time for ``RSP_I_HELD`` once the operations
  that held the snoop have finished. The bench allows 20 cycles after the
  ``ATOMIC`` of the last operation that the host sent to the line before
  the snoop. Requests sent after the snoop reach the slice behind it, so
  the snoop must not wait for them.
- The interface says that the oldest parked request is matched again
  when an entry frees, but gives no time for it. The bench allows 150
  cycles, far more than the slice's table pipeline takes, in a slice
  where no other entry can free meanwhile.
- The bench expects a writeback never to park behind a parked request.
  Otherwise an RFO that parks for want of a free copy would wait for a
  copy that only the parked writeback can free.

Runs
----

Each run is one entry of the bench's plusargs, named ``test=NAME``. The
column N gives the remote model's answer time in cycles. The hazards are
the rows of the ordering and hazards table of the interface document, and
the findings are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 10 6 44 22 18

   * - run
     - N
     - what it checks
     - hazards
     - findings
   * - ``workload``
     - 400
     - Native atomics of every opcode and size go to random lines of four
       windows whenever the host has a credit. Throughput is measured as a
       sustained rate with four seeds, each from reset and counted over
       20,000 cycles after 2,500 cycles of warm-up, and the figure is the
       lowest seed's. Each native atomic must reach the remote side as
       exactly one request.
     - two requests to one line, full pending table
     - DR-3, DR-5, DR-11
   * - ``emulated``
     - 400
     - The same traffic with every native mask zero, so that every
       fetch-op runs as a compare-swap loop. Throughput is measured over
       3000 cycles after 2000.
     - two requests to one line
     - DR-5
   * - ``two_slices``
     - 400
     - Native atomics go only to lines of slices 2 and 5. The power window
       is 3000 cycles after 1000.
     - full pending table, full slot store
     - DR-11
   * - ``idle``
     - 100
     - After 1500 cycles of traffic the unit stays idle for 3000 cycles,
       in which it may send nothing. A request and more traffic follow.
     - none
     - DR-1, DR-11
   * - ``dr1``
     - 40
     - A lone request, a lone snoop, an RFO and a writeback go to slices
       that have been idle for hundreds of cycles. Then a request or a
       snoop goes to each slice 0 to 23 cycles after the previous answer
       from it. Every answer has a limit on its delay. Last, in 16 rounds
       over all slices, the answer to an atomic follows a ``WRITE``
       acknowledgement of its slice on ``su_rsp`` 1 to 4 cycles later,
       with strays for other slices between them. ``WB_DONE`` and
       ``ATOMIC`` must reach ``host_rsp`` within the times of the top
       document's latency table (16, 16, 17 and 15 cycles after the
       acknowledgement, and the ``ATOMIC`` at most 5 cycles after the
       ``WB_DONE``).
     - snoop to a free line
     - DR-1
   * - ``dr2``
     - 40
     - First 56 RFOs of slice 5 go back to back, so that later reads
       reserve copies while earlier ones wait for data, and 22 RFOs of
       slice 6 read a window on a node with bit 0 clear. Every line is
       written back with words 0 and 7 changed, and each ``WRITE`` must go
       to the node that its line was read from. Triples of RFOs name lines
       that differ only in bits 0, 1, 39 and 40. Two rounds of 64 RFOs
       then fill every line copy of slice 0 with lines spread over the
       whole address space through two windows of 2^47 bytes. Every RFO
       of a round must get its data before the host writes any line back,
       and every line of the round must then be recalled once.
       The second round reads the complement of each line of the first in
       the same order, so that with copies taken in the same order every
       bit of every copy's line is used at 0 and 1. Random RFOs, writebacks and
       atomics follow. Then the host holds 50 lines of slice 3 while
       atomics flow, and reads 14 more while it answers ``RECALL`` only
       after 400 cycles. ``RECALL`` may
       come only with at least 60 copies in use and only once for a held
       line. An RFO sent with every copy in use waits in the slice's
       request buffer and stops ``host_req`` until a writeback of a
       recalled line frees a copy, so requests to other slices sent behind
       it must be answered within the host's ``RECALL`` delay plus N + 200
       cycles. The first version of this run required the RFO to park,
       which the message model showed to deadlock behind the writeback
       that frees the copy. Forty more RFOs follow with prompt answers to
       ``RECALL``.
     - full pending table, writeback after an RFO
     - DR-2, R2-2, R2-3
   * - ``dr4``
     - 20
     - Single misses, misses to eight slices in consecutive cycles,
       writebacks to seven slices with a miss to the eighth at 12 offsets,
       and writebacks to slices 0 to 3 with misses to slices 4 to 7 and
       then a miss to slice 0 at 8 offsets. Three phases then watch
       misses under the bound's conditions. In the first, an RFO of slice
       0 reaches the packer while slice 0 is locked there for its own
       ``WRITE``, with first-issue requests of other slices around it and
       a send of slice 0 starting near its table cycle, at 12 offsets in
       two patterns. In the second, RFOs meet first-issue requests of
       other slices that waited for ``su_req`` credit, with the credits
       opened at two points, in four cases: slice 0 locked for its
       ``WRITE``, the round-robin pointer set, a write beat to copy after
       class 3's turn, and a send in the table cycle of an RFO of slice 3
       that loses ties with younger requests. In the third, 150 misses of
       slice 0 go among the writes, first-issue requests and loop steps of
       slices 1 to 7, at remote latencies of 12 to 60 cycles. Every
       watched miss must leave within 10 cycles.
     - none
     - DR-4, R2-5
   * - ``dr6``
     - 60
     - The remote side first keeps the unit without ``su_req`` credit and
       releases one credit at a time. Two atomics that wait in the top for
       the same credit must leave in one flit, for a waiting successor with
       a first issue and for two waiting successors, each pair with one
       side in slice 6. The remote side then holds every ``su_req`` credit
       through 400 cycles of traffic, then the host holds its response credits, then both hold.
       All work must complete.
     - back-pressure through credits
     - DR-6
   * - ``dr9``
     - 50
     - Compare-swap loops lose one to four times while three more
       operations wait on their line. Native and emulated operations share
       a line of a partly native window. A window moves to another node
       while its loops retry, and they must finish at the old node. A
       writeback after the move must go to the node of its RFO.
     - lost compare-swap, moved window, writeback after a move
     - DR-9
   * - ``reset``
     - 200
     - A request, a writeback and a snoop go in cycle 3 after reset with
       one snoop-response credit. Snoops to free lines of all eight slices
       then wait for that one credit, and each must be answered exactly
       once with its own tag. This is repeated with slice 3 and then slice
       6 answered first, so that the rest wait behind a winner in the
       middle of the order. Reset comes with atomics, RFOs, writebacks and
       snoops outstanding at both partners and a read sent for every line
       copy of every slice. Stray ``su_rsp`` for idle tags must be dropped
       with their credit returned. Two resets follow in a row, and one
       comes while the first accesses wait in the top. The credit timeline
       is checked at every reset. After the resets every line copy of
       every slice is filled as in ``dr2`` (one round), which finds a copy
       that a reset failed to free, and every entry of slice 0 is filled
       as in ``hazards``. Last, the host holds its response
       credits while 35 atomics of slice 0 get their remote answers, so
       that every entry waits for host credit, and the remote side sends a
       response for each of the 64 entry numbers of slice 0. Each must be
       dropped with its credit returned, and every atomic must still
       return its own old value.
     - reset in mid-traffic, response for a tag that is not waiting
     - DR-7, DR-8, R2-4
   * - ``hazards``
     - 60
     - Bursts on one line in consecutive cycles, writeback then atomic,
       atomic then writeback, and eight times a writeback with every word
       changed followed in the next cycle by an atomic of its line, which
       must leave ``su_req`` after the ``WRITE``. Sixteen more such pairs
       follow a writeback of an unheld line to the same slice, which takes
       the slice's writeback buffer, so the pair's writeback waits in the
       top for credit while its atomic is one cycle behind it. Extra
       configuration packets and writebacks to other slices move the pair
       through every request and writeback buffer of the top. Snoops go to a free
       line, a pending line, a line with waiters, a line in the cycle of
       its allocating request, a line during its RFO, a held line and a
       full snoop-hold queue. With N at 30, four lines of slice 5 then
       keep two ADDs outstanding each for 800 cycles. In cycle 200 they
       are snooped, followed by two unused lines of slice 5 and a free
       line of slice 2, and every held snoop must be answered while the
       ADDs go on.
       Then a full table with an RFO and an atomic of one line parked
       behind it. With N raised to 400, each of 37 lines in every slice
       gets two operations in consecutive cycles, so that every entry of
       every slice must hold back a second operation on its line. With N
       at 200, the 37 entries of slice 0 are filled, and its first 37
       requests must name each entry once. Five requests park behind them,
       two on one new line, one on each of two more and one on a line in
       the table. Each new line is snooped as soon as its request leaves
       and must get ``RSP_I_HELD``. With N at 1200, every entry of every
       slice then holds a line, and each line is snooped while its entry
       holds it and again after it frees. The snoops of entries 1 and 2 of
       every four are swapped, so that every place of the snoop-hold queue
       holds entries with bit 1 set and clear. Slice 4 then keeps every
       entry waiting for host response credit with requests parked behind
       the full table, and the host releases 19 single credits. A snoop to
       a free line arrives from 2 cycles before to 16 cycles after the
       credit, one cycle later each time, so that in one of them it takes
       the cycle in which the oldest parked request would be matched
       again. The last two parked requests share a line, which is snooped
       when the older leaves. Then come 88 requests to one slice.
       Slices 3 and 4 then each refuse an RFO of a line that they hold,
       and with N at 600 each then holds 63 operations. Entries 0 to 24
       get two each, entry 25 gets two about 100 cycles later, and eleven
       more wait on entries 0 to 10. A miss to a new line follows, which
       finds a free entry and only the 64th slot free, so it must leave
       ``su_req`` within the miss bound. 64 more misses queue behind it
       and take every slot as it frees, including the slot that entry 25
       frees when it advances to its second operation, so a slot that is
       handed out twice loses an answer. Then come 70 operations on two
       lines of one slice. In 24 rounds, a writeback of a held line then
       waits at its slice behind the ``ERROR`` of two unheld lines'
       writebacks while the host holds its response credits, two snoops
       follow back to back, the first to a free line, and the host
       returns one credit from 12 cycles before the snoops to 11 after.
       In one of the rounds the writeback is due in the cycle in which
       the second snoop waits for the first one's ``RSP_I``. Last come the
       eight rounds of ``overtake``.
     - all rows but reset, moved window and stray response
     - R2-1
   * - ``ops``
     - 30
     - Every opcode at 64 bits and on both halves at 32 bits, on native,
       emulated and partly native windows, with signed and unsigned
       extremes and with compare-swaps that succeed and fail. ``ERROR``
       for no window, a disabled window, reserved opcodes, a writeback of
       an unheld line, a second writeback of a line while its first is
       outstanding (three of four in slice 0) and an RFO of a held line.
       Overlapping windows, base bits below the window size, and
       writebacks of some, no and all words after another node's write.
     - writeback after an RFO
     - none

The test ``overtake`` is not a run of its own, because the bench check
takes twelve runs at most. It sends an atomic behind a burst of atomics
to its slice, so that it waits in the top for the slice's request credit,
and a writeback of its line that changes the atomic's word one cycle
later, in eight rounds over the eight slices. ``hazards`` ends with the
same rounds, and ``+test=overtake`` runs them alone. In the run
``func-top-ot`` (below) every run passed, and the writeback went first in
all eight rounds of ``hazards``.

All twelve runs together took 27.3 seconds with Verilator, one after
another on a machine shared with other jobs, 13.2 of them in ``workload``,
6.0 in ``dr4`` and 0.2 in ``dr1`` (bench build of the RTL with the mended
miss path and the ``dr1`` phase behind a ``WRITE`` acknowledgement).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``ops_per_kcycle``
     - ``workload``
     - native atomics answered per 1000 cycles, lowest of the four seeds,
       with a goal of at least 640
   * - ``steady_start_ns``, ``steady_end_ns``
     - ``workload``
     - the first seed's window, over which full-load power is taken
   * - ``emulated_ops_per_kcycle``
     - ``emulated``
     - emulated atomics answered per 1000 cycles
   * - ``two_start_ns``, ``two_end_ns``, ``two_ops_per_kcycle``
     - ``two_slices``
     - the two-slice power window and its throughput
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``idle``
     - the idle power window
   * - ``cycles``
     - every run
     - cycles simulated

The bench checks of the runs ``func-top-21`` and ``func-slice-20``
printed these figures, ``func-slice-20`` on the RTL and bench of commit
3f1cb67 and ``func-top-21`` on the same bench with the window match in its
present form, which a Yosys equivalence proof (equiv_make, equiv_simple,
equiv_induct) finds equal to the one before:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``ops_per_kcycle`` (``workload``)
     - at least 640
     - 656 (seeds 1 to 4: 656 to 668)
   * - ``emulated_ops_per_kcycle`` (``emulated``)
     - none
     - 325
   * - ``two_ops_per_kcycle`` (``two_slices``)
     - none
     - 163
   * - worst delay of a watched miss from ``host_req`` to ``su_req``
     - at most 10 cycles
     - 10 cycles in ``dr4`` (232 misses, 164 of them under the bound's
       conditions, 36 left out), 7 in ``hazards`` (2 misses)
   * - ``su_rsp`` credit turnaround in ``workload``
     - d at most 5 (below)
     - 2.0 cycles mean, 3 at most

On the RTL before the miss-path repair, the same ``dr4`` failed 17 misses
under the conditions, the worst at 12 cycles.

Each run also prints the mean and largest delay from a ``host_req`` or
``su_rsp`` transfer to the credit that frees its buffer. With four
``su_rsp`` buffers the unit can take at most 4 / (d + 1) responses a
cycle, where d is that delay, so d must not exceed 5 for 0.64.

Mutants and coverage
--------------------

``signoff`` draws 30 mutants over all modules of a level and 20 more in
its control logic. A mutant is caught when any of the twelve runs fails
or hangs on it. Coverage counts the lines and branches that the twelve
runs reach together. The slice is tested where it stands in the top, so
every copy counts. No line or branch is excluded.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all modules
     - mutants caught, control
     - lines covered
     - branches covered
   * - ``rau_slice``
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 583 of 583
     - 369 of 369
   * - ``rau_top``
     - 28 of 30 (93%)
     - 20 of 20 (100%)
     - 1034 of 1034
     - 578 of 578

All figures are from ``signoff run`` with the default draw,
``--only lock,design,bench,mutants,coverage``, in the runs
``func-slice-20`` (``-j 3``, RTL and bench of commit 3f1cb67) and
``func-top-21`` (``-j 4``, the same bench and the window match in its
present form), each under ``build/signoff``. The bars are 85% and 70% for
mutants and 90% for lines and branches. Both runs passed all 15 bench
items and printed 656, 325 and 163 operations per 1000 cycles.
``make function-slice`` and ``make function-top`` run the same checks
without coverage.

The top's two survivors in ``func-top-21`` are the wake condition of slice
0's clock gate (``wake != 2'd0`` in ``rau_top_clock_reset``) stuck at 1 and
the enable of slice 1's gate stuck at 1. Both keep a slice clock running
while the unit is idle, which no port shows. The monitor of
``make check-slice-gates`` fails any slice clock that runs at idle. Its
case, ``make check-slice-gates-case``, makes exactly these two changes
(slice 0's wake term and slice 1's enable held at 1), and on the present
RTL the monitor fails slices 0 and 1 alone there, while
``make check-slice-gates`` passes on the RTL as it is. In ``func-top-20`` the two
survivors were the enables of slices 0 and 1. The slice's survivor in its control draw is the pending table's
load stuck at 1, caught the same way.

Two phases of ``hazards`` catch two mutants of the slice that earlier
benches missed:

- Entry 6's ``valid_q`` inverted in the compare of the second line
  (``other_hit``), in the slice's draw. The snoop to the line that entry 6
  holds in every slice gets ``RSP_I`` where ``RSP_I_HELD`` is due.
- Slice 4's ``retry_due_q`` stuck at 0 where it is cleared, in the top's
  control draw. The flag that lets the oldest parked request be matched
  again then lasts one cycle after an entry frees, instead of until a
  re-match finds no room. With the snoop arriving 6 cycles after the host
  credit, the snoop takes that cycle, and the parked request stays parked
  with a free entry until the next credit. Only a snoop, request or
  response that reaches the slice in that one cycle shows the fault, so a
  change to the slice's pipeline can move the offset that catches it. The
  sweep from -2 to 16 cycles leaves 8 cycles of room on one side and 10
  on the other.

A third phase catches a mutant of the top's draw that the earlier bench
missed: the order bit of request buffer 1 against writeback buffer 1
inverted where ``rau_top_host_rx`` holds a request behind an older
writeback for its slice. The request in buffer 1 then waits for younger
writebacks and passes older ones. A writeback normally takes its link ahead
of the host lane, so the fault shows only while the writeback waits in the
top for slice credit. The phase therefore sends a writeback of an unheld
line first, which fills the slice's three writeback beat buffers until the
slice answers it with ``ERROR``. In the rounds in which the atomic lands in
request buffer 1 and its writeback in writeback buffer 1, the atomic
reaches the slice first, leaves ``su_req`` before the ``WRITE`` and returns
the value from before the writeback.

``make bench-cases`` shows the new checks failing, each on a copy of one
RTL file that a script in ``tests/cases`` changes (in every slice, for a
slice file), with the mismatch that ``hazards`` prints (or the run named
in the row):

.. list-table::
   :header-rows: 1

   * - script
     - fault
     - mismatch
   * - ``bench_entry_valid_inverted.tcl``
     - entry 6's valid bit inverted in the second line's compare
     - ``RSP_I`` where ``RSP_I_HELD`` is due, for the lines that entry 6
       holds
   * - ``bench_retry_once.tcl``
     - the retry flag cleared in each cycle in which no entry frees
     - a parked request of slice 4 does not leave after its credit, at a
       snoop offset of 6 cycles
   * - ``bench_retry_once_per_match.tcl``
     - the retry flag cleared after every re-match, also one that found
       room
     - ``RSP_I_HELD`` for the line of the parked pair before the younger
       request has left
   * - ``bench_hold_slot_bit.tcl``
     - place 1 of the snoop-hold queue compares the slot that it waits
       for with bit 1 clear
     - ``RSP_I_HELD`` before the remote answer to the snooped line's
       atomic
   * - ``bench_hold_until_entry_frees.tcl``
     - a held snoop is released only when the entry of its line frees
     - in the phase with four busy lines of slice 5, every held snoop is
       answered 583 to 636 cycles after the last ADD sent before it, once
       the ADDs stop
   * - ``bench_older_writeback_slot1.tcl``
     - the top's request buffer 1 takes a writeback in writeback buffer 1
       as younger when it is older, and the reverse
     - an atomic leaves ``su_req`` ahead of the ``WRITE`` of the writeback
       of its line that waited for slice credit, and returns the value from
       before the writeback
   * - ``bench_writeback_unchanged_words.tcl``
     - a writeback marks the words that the host left alone as changed,
       and the changed ones as unchanged
     - in every round of ``overtake``, the atomic and the writeback match
       neither order, with the value of the atomic first and a word that
       neither order leaves
   * - ``bench_writeback_after_snoop.tcl``
     - a writeback may be taken in the cycle after a snoop that left an
       ``RSP_I`` pending (``!other_snoop_q`` left out of
       ``writeback_ready``)
     - in one round of slice 3, the second snoop, to a free line, gets
       ``RSP_I_HELD``
   * - ``bench_recall_free_copy.tcl``
     - copy 17 of every slice reads ``HELD`` as ``FREE`` for its recall
     - in ``dr2``, no ``RECALL`` for the line in copy 17 in either round
       that fills slice 0
   * - ``bench_send_before_request.tcl``
     - the send hold tied low, so a send start always takes a request's
       table cycle
     - in ``dr4``, an RFO of slice 3 behind requests that waited for
       credit leaves after 11 cycles
   * - ``bench_locked_write_first.tcl``
     - the locked slice's first-issue request held behind its own write
       beats
     - in ``dr4``, RFOs of slice 0 locked for its own ``WRITE`` leave
       after 11 cycles
   * - ``bench_collect_any_cycle.tcl``
     - a write beat copied in any cycle in which it is offered
     - in ``dr4``, the RFO with a write beat to copy after class 3's turn
       leaves after 11 cycles
   * - ``bench_first_round_robin.tcl``
     - first-issue requests picked round robin instead of oldest first
     - in ``dr4``, RFOs passed round robin after a lead of slice 3 or 2
       leave after 11 cycles
   * - ``bench_write_ack_held.tcl``
     - the acknowledge term of the response pop tied to 0, so a waiting
       entry's ``WRITE`` acknowledge stays in the ring and is taken again
       two cycles later
     - in ``dr1``, ``WB_DONE`` 17 cycles after its acknowledgement in the
       eight rounds with the answer 1 or 2 cycles behind it

The full slot store of ``hazards`` catches three mutants that an earlier
bench missed: a slot left out of the free list at reset and an entry that
stays finished for two more cycles when it advances to its next
operation, so that it frees its head slot three times (both in the
slice's draw), and a refill of the offered slot by a refused RFO, which
loses that slot (in the top's draw, in slice 3).

The survivors of the default draws are listed below. The bench cannot
catch them at the unit's ports, for the reason given, and sign-off's bench
may not look inside the unit. ``make check-slice-gates`` catches each of
them with its monitors (see Monitors of the idle power), but sign-off does
not count that.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - effect
   * - ``rau_slice``
     - the pending table's ``load`` stuck at 1
     - The lowest free entry is loaded in every cycle, not only in those
       in which an event may allocate. A free entry is never read: every
       match, pick and lookup of the table is qualified by the entry's
       valid bit, and an allocation loads the entry in the same cycle. The
       mutant changes no output at the ports. The proof did not finish in
       its time, so the mutant stays a survivor. The table monitor fails
       it.
   * - ``rau_top``
     - the wake term of slice 0's clock gate stuck at 1
     - Slice 0's clock keeps running while the slice is idle. At the ports
       only the idle power shows it. The gate monitor counts 3000 edges in
       the idle stretch.
   * - ``rau_top``
     - the enable of slice 1's clock gate stuck at 1
     - Slice 1's clock keeps running while the slice is idle, as above.

The slice's draw in run func-slice-19, on the RTL with the send hold, left
``response_write_ack`` stuck at 0 in ``response_pop`` alive. A waiting
entry's ``WRITE`` acknowledge then stays in the slice's ring and is taken
a second time two cycles later, when its entry no longer waits, so an
atomic's answer right behind it reaches the table one cycle later and
holds back the ``WB_DONE`` by one more cycle (17 cycles after the
acknowledgement instead of 16). The last phase of ``dr1`` catches it in
every slice with the answer 1 or 2 cycles behind the acknowledgement
(``bench_write_ack_held.tcl``). In the rounds with 3 and 4 cycles
between them, ``WB_DONE`` comes in the same cycle as on the RTL. Run
func-slice-20 catches it, with 30 of 30.

A second draw
~~~~~~~~~~~~~

The default draw is the one that the bars apply to. To see where the bench
is thin, the slice is also run with ``--seed 2``. The run
``seed2-slice-18`` (``--only lock,design,bench,mutants``, ``-j 3``, the
bench as it stands) catches 28 of 30 (93%) and 18 of 20 in control (90%).
The bench before the recall check and the phase with a writeback behind
two snoops caught 27 and 17 in the run ``seed2-slice``. The two new checks
catch the following mutants:

- ``state_q == HELD`` read as ``FREE`` in ``recallable`` (a constant bit
  inverted), caught by ``dr2``. A held copy is then never recalled, so
  with every copy of slice 0 held its line gets no ``RECALL``.
- ``!other_snoop_q`` stuck at 1 in ``writeback_ready``, caught by
  ``hazards``. In the round in which the writeback is due in the cycle
  after the first snoop's miss, it is matched against the second snoop's
  line, and that snoop then gets ``RSP_I_HELD``.

The other survivors are below. None of them can be caught at the ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
   * - the up-link's ``remote_turn_q`` reset to 1
     - After a reset, the first choice between a host response and a
       scale-up request goes the other way. The interface orders neither
       channel against the other.
   * - ``!reply_start`` stuck at 1 in the issue pick's valid bit
     - After a host reply is sent, the next class 3 request waits one more
       cycle. The interface gives class 3 requests no time bound.
   * - ``send_any`` stuck at 1 where the up-link loads ``up_class``
     - The class of the slice's up-link register changes in cycles
       without a beat. The top reads it only with ``up_valid``.
   * - ``!miss_snoop_valid_q`` stuck at 1 in ``idle_req``
     - ``idle_req`` rises for one cycle after the slice sends an
       ``RSP_I``, because the up-link counts as idle only with every
       credit back, so the answer leaves in the first cycle in which it
       waits. The top's gate then skips one slice edge. Every message for
       the slice opens its gate through the wake counter a cycle ahead of
       its beat, and the only credit owed to the slice, that of the
       ``RSP_I`` itself, arrives one cycle after the skipped edge at the
       earliest, since the top registers it after taking the answer. A
       simulation with the term removed and a probe on slice 1 showed
       ``idle_req`` high in one cycle, the gate closed in the next and the
       credit one cycle later. The slice loses nothing, so the ports show
       nothing, and the idle-stretch monitor does not see it either.

Four-state runs
---------------

``make check-bench-four-state`` builds the bench and the RTL with Icarus
and runs ``reset``, ``dr1`` and ``hazards``. Every flop and SRAM word of
the RTL starts unknown there, so the bench's check finds any valid or
credit output, or header of a valid transfer, that a reset leaves unknown.
An unknown line in a free entry would also show up in ``hazards``, whose
snoops and parked requests compare their lines with every entry. Each run
must end with ``BENCH PASS``. The three runs take 6 to 8 minutes on one
thread. ``make check-bench-four-state-case`` runs ``dr1`` on the top RTL
with slice 3 never reset, which must fail on an unknown output.

On the current RTL all three runs end with ``BENCH PASS``. The other nine
runs are left out to keep the check short. They also ended with ``BENCH
PASS`` when they were run once from the same Icarus build, which took
about 11 minutes on one thread.

With the repipelined slice, ``reset`` and ``hazards`` first failed in
Icarus while they passed in Verilator. The operand store's
``release_index_q`` had no reset, and the return of a slot shifts by it,
so before a slice's first slot release the shift by an unknown amount made
the free list unknown, which the slot encoder read as slot 0. Two-state
simulation hides this, because zero shifted by any amount is zero. The
register is now reset. The encoder still reads an unknown bit as clear,
so another unreset register read through it would show up as wrong data
rather than as an unknown value.

Not covered
-----------

- Scan. ``test_mode`` and ``scan_en`` stay low in every run.
- In sign-off's bench, ``idle_req``, the slice clock gates and the
  pending table's load enable are seen only through the answers at the
  ports. ``make check-slice-gates`` watches the gates and the load enable
  in ``test=idle`` alone.
- Values of ``ENTRIES`` other than the default of 37.
- Reserved fields driven to one by the host, and 64-bit operations with
  ``addr[2]`` set.
- A request followed within 16 cycles by a writeback of its line, a
  writeback followed by a request of its line 2 to 16 cycles later, and an
  RFO of a line whose RFO or writeback is still outstanding.
- The fixed order of an atomic and a later writeback of its line, in
  most cases. The interface puts the atomic first once the slice's table
  has taken it, but the ports show that only for an atomic sent to an idle
  line, by its first request on ``su_req``. For an atomic that joins its
  line's entry, or that has not reached ``su_req`` when the writeback is
  sent, the bench accepts either serial order. The return of its
  ``host_req`` credit does not help, since an atomic that has left the
  top can still wait in the slice's request buffer, where the table takes
  a complete writeback first. A fault that lets a writeback pass an atomic
  that the table has taken therefore shows only for an atomic whose
  request had left on ``su_req`` before the writeback was sent, and no run
  steers a writeback there.
- Two atomics of one word, both of whose order against a later writeback
  of the word is free. The bench models one and fails on two, and no run
  sends them.
- More than 63 requests parked in one slice while every line copy is in
  use. A writeback then finds no free slot.
- The physical findings DR-10 to DR-16, which the flow and its checks
  cover.
