Integration notes
=================

These notes tell you what the chip around ``rau_top`` must provide and
what it can rely on. The formats and the cycle-level rules are in the
interface document. The state of the implementation, with every open
item, is in the README and in ``signoff/pending``.

Clocks and reset
----------------

``clk`` runs at 1.0 GHz in the functional mode. In scan shift the same
port carries a 200 MHz scan clock. The block has one clock domain, and
every port is timed against ``clk``. Port budgets are 350 ps outside the
block on ``host_*`` and 500 ps on ``su_*``, counted from the mean clock
arrival at the block's port registers. ``scan_*`` ports have 1.0 ns in
shift.

``rst_n`` may be asserted at any time, asynchronously, but it must stay
low over at least one rising edge of ``clk``, also at power-up
(*Acton-RAU interface*, Reset). It is released through a two-stage
synchronizer inside the block, so you need not synchronize it. It is a
link reset: the host and the remote side must reset their ends of the
channels with it, as the interface document describes.

Obligations of the partners
---------------------------

The host must:

- send only while it holds a credit, and grant its ``host_rsp`` and
  ``host_snprsp`` credits no earlier than cycle 2 after reset;
- send configuration packets for the windows after every reset, since a
  reset disables every window;
- never give two outstanding requests or writebacks the same tag;
- write back a line soon after a ``RECALL`` for it. A host that holds all
  64 copies of one slice and keeps them stops every RFO to that slice, and
  through the in-order ``host_req``, every request behind it;
- never send an RFO for a line that it holds, nor a writeback for one that
  it does not hold. Both are answered with ``ERROR``.

The remote side must:

- execute ``CAS``, line ``READ`` and masked ``WRITE`` in every window, and
  the fetch-and-ops named in the window's native mask;
- after a reset, drop every response to a request from before the reset,
  and grant ``su_req`` credits only once that is done. The block keeps no
  reset epoch and relies on this rule.

Physical view
-------------

The block is an L-shaped hard macro in a 570.24 um square (from the slice
outline of the trial placement; the specification's first estimate was
474 um). The host link layer takes the northeast quarter. The host
channels have their pins on the two notch edges near the inner corner,
and the scale-up channels, clock, reset and test pins are on the south
edge. The block routes signals on M1 to M7. Its grid carries power on
M8 and M9 from VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at
(50 + 50i, 50 + 50j) um inside the L, and it expects the chip's bumps at
those points.

Test
----

Hold ``test_mode`` high in every test mode. It opens the eight slice clock
gates only. ``scan_en`` selects shift and opens every clock gate of the
block, so in capture the gates that synthesis inserts, in the top and in
the slices, follow their functional enables. The block has 40 chains on
``scan_in`` and ``scan_out``: 8 of the top and 4 of each slice. Until scan
insertion runs, the chains are declared in the RTL and ``scan_out`` is
driven low.
