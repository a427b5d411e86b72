Clock trees
===========

Every run starts from the placed database of ``place-n10-3`` (or, for ``cts-dev-1``,
from the one of ``place-n10-2``) and takes the SRAM clock pins off their nets before the
tree builder runs. Latencies below are the latest rising arrival at each register or
SRAM clock pin at one corner, from the clock port with its driving cell, with
placement-estimated wires and the clock wire set to M5. The OpenROAD command
``report_clock_latency`` takes its minimum from FF and its maximum from SS in one table,
so its skew column (260 to 330 ps on these trees) is no figure of either corner; the
tables here come from a per-pin dump at each corner.

First tree
----------

``cts-dev-1`` used the stock tree builder with LVT buffers. It put the 187 clock gates of
the core (170 in the bank queues, 16 in the releases, one for the counters) on a tree of
their own, four buffers deep, and the 4,726 free registers on another, ten buffers deep
with two delay buffers at its root. The gates' clock pins then arrived about 230 ps before
the registers that drive their enables, and the bank queue enables failed by up to 250 ps
at SS (5,241 endpoints). Its repair was stopped. Two fixes followed: the crossbar now
decodes each bank's slot hits ahead of its register (commit 1fa4c5a, placement
``place-n10-3``, core setup +14.7 ps with ideal clocks), and the trees are balanced after
the builder.

Balancing
---------

``flow/clock_balance.tcl`` gives every clock pin to the clock gate above it, or else to
the leaf buffer that drives it, and puts a chain of delay buffers at the input of each
group until its latest pin is within one buffer delay of the domain's latest group, at SS
and at FF. Each round legalizes the new buffers and measures again, and a group that
legalization pushed more than half a buffer late loses the last buffer of its chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree and balance
     - Core at SS (ps)
     - Core at FF (ps)
     - Taps at SS (ps)
     - Outcome
   * - ``cts-dev-2``
     - SLVT buffers, no balance
     - free 392 to 455, gated 350 to 464
     - not dumped
     - spread 6 to 21
     - gates still early
   * - ``cts-1``
     - LVT BUFx2 chains, SS only, one legalization at the end
     - 464 to 597
     - not dumped
     - spread 28 to 107
     - hold repair stopped at the buffer limit (RSZ-0060), 26,098 hold endpoints
   * - ``cts-dev-4``
     - as ``cts-1``, legalized each round, SRAM pins on their slice's nearest leaf
     - 463 to 583 (479 to 551 over 98% of pins)
     - two gated groups 95 ps apart
     - spread 18 to 42
     - LVT chains shrink more than the SLVT tree at FF, so FF was out of balance
   * - ``cts-2``
     - SLVT BUFx2 chains balanced at SS and FF together (2,290 buffers)
     - 455 to 583 (472 to 546 over 98%)
     - 286 to 364 (300 to 339 over 98%)
     - spread 15 to 51
     - see the full pass

The tap trees stay within 51 ps at SS and 31 ps at FF, with insertion between 123 and
223 ps at SS, inside the specification's 300 ps. The core tree misses both of its
targets in ``cts-2``: its insertion at SS is 455 to 583 ps against 350, and its spread is
128 ps at SS (78 ps at FF) against 80. The free registers sit ten buffers from the port,
because the builder's H-tree over the whole block has 650 leaf clusters, and a few gated
groups end late after legalization, where no delay buffer can be taken back. Both figures
are listed as misses in the pending list.

Repair after the tree
---------------------

The repair reads the constraints again with propagated clocks and runs at SS and FF
together. Setup came to +0.06 ps from -154 ps (182 endpoints, mostly the bank queue gate
enables) with 12 buffers and 98 resized cells. Hold is the larger job. The SI hold checks
stand whatever ``scan_en`` is, and the chains were stitched by location before the tree,
so neighbours in a chain often sit under different clock gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Hold endpoints
     - Buffers
     - Area
     - Hold WNS left
   * - ``cts-1``
     - 15 ps
     - 26,098
     - stopped at the limit (RSZ-0060)
     - --
     - --
   * - ``cts-2``
     - 5 ps
     - 18,950
     - 21,295
     - +4.4%
     - -59.1 ps at FF
   * - ``cts-3``
     - 0 ps
     - 12,310
     - 14,142
     - +2.9%
     - -59.1 ps at FF

The worst hold path ends on the SI pin of a queue entry in bank 6, in the gated group that
ends 68 ps after the others at SS, where balancing cannot take delay away. The tap
descriptor inputs also miss hold, by up to 49.1 ps at SS (``tap1_desc`` into
``dlid[13]``) and 38.1 ps at FF, since their budgets count from the mean clock arrival and
the capturing flops sit later than the mean; the repair left them.

``cts-2`` and ``cts-3`` ended with signal 11 after writing their databases, so make
deleted them. The cause was the stage's own report code, which read the slack of a path
that ``find_timing_paths`` had already freed by its next call (the stack ends in
``sta::Properties::getProperty(PathEnd*)``). Before that was found, the repair and the
reports were split into stages of their own, and the global-route stage of that version
repaired setup only. The reports now come from ``report_checks``, and both repairs
include hold again.

The fix for shift hold is to stitch the chains again after the tree, ordered so that each
flop shifts into one clocked no later than itself (groups by falling latency, then
location within a group). That has not been done yet.
