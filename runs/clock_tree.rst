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

Shorter tree
------------

Read off ``cts-4`` at SS, the core tree lost its time in five places. The port's BUFx2
drove about 190 um of wire to the two roots in the middle of the block (78 to 100 ps before
the first buffer). The builder's own latency balance put three BUFx12 at the register
tree's root (about 104 ps) and four on the branch of the latest gated group (about 120 ps),
and the balance script then padded everything else up to that. Free registers sat 12
buffers deep under 636 clusters of 10 sinks, at 26 to 30 ps a level. Each clock gate sat
26 um (median) and up to 88 um from its registers' centroid, and its ICGx1 took 57 to 68 ps
to drive that wire. And the balance fixed its target in its first round, although the
delay chains load the upper tree less than the leaf buffers they displace, so every group
ended about 50 ps above where it needed to be.

``flow/cts.tcl`` and ``flow/clock_balance.tcl`` now move each gate to its registers'
centroid, run the builder with ``-no_insertion_delay``, a BUFx24 root, BUFx8 to BUFx16f
buffers and clusters of 30 within 60 um, put a BUFx24 at each clock port, rebuild each
gate's tree by script (a BUFx24 on the gate, one BUFx16f for about 24 registers), feed the
gates from 14 buffers of their own three levels up the register tree, and let the balance
target fall from round to round but never rise. Trial trees on the placed database of
``place-n10-3``, each figure from a per-pin dump at one corner, SRAM pins included:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core at SS (ps)
     - Core at FF (ps)
     - Spread SS / FF (ps)
     - Delay buffers
     - Setup before repair (ps)
   * - ``cts-4``
     - builder with its latency balance, BUFx2 chains
     - 455.3 to 582.6
     - 285.6 to 364.3
     - 127.4 / 78.6
     - 2,290
     - not read
   * - ``cts-tree-a0``
     - tuned builder, port buffers
     - 432.6 to 690.8
     - 294.1 to 461.7
     - 258.2 / 167.6
     - 1,907
     - -46.7
   * - ``cts-tree-b2``
     - gate-tree roots beside the gates, gates fed two levels up
     - 418.5 to 467.3
     - 292.5 to 334.4
     - 48.8 / 41.9
     - 2,567
     - -79.6
   * - ``cts-tree-d1``
     - own gate trees, 14 feeds one level above the leaves
     - 361.8 to 420.0
     - 253.2 to 310.0
     - 58.2 / 56.8
     - 1,708
     - -81.0
   * - ``cts-tree-f2``
     - as d1, the 14 feeds three levels up (the stage's setting)
     - 318.7 to 384.4
     - 236.0 to 286.6
     - 65.7 / 50.6
     - 990
     - -75.3

The spread is now inside the specification's 80 ps at both corners, and the insertion
misses 350 ps by 34 ps at SS. The latest pin is a bank 3 queue-entry gate: about 190 ps to
the feed's input, and 120 ps more through feed, gate, root and leaf, while free registers
arrive about 90 ps earlier and carry 4 to 9 delay buffers each. Not tried yet: feeding the
gates from the root's own levels, and making the few latest gates earlier instead of
padding the rest. The taps read 123 to 165 ps with spreads of 17 to 32 ps, the management
tree 89 to 92 ps. These trials ran the tree only; ``flow/cts.tcl`` as committed has not run
through make, so hold and setup after its repair are still to be read.

Chains stitched again after the tree
------------------------------------

``flow/scan_restitch.tcl`` runs between the tree and its repair. It traces every chain from
its scan-in port, groups each chain's flops by the clock net at their CLK pin, orders the
groups by falling latest arrival (SS plus FF, since 1,704 neighbouring groups change places
between the corners), takes the nearest group within 4 ps of the latest one left, and
orders each group by location. Chains keep their flops, domain and ports. On the tree
database of ``cts-4`` (runs ``restitch-1`` to ``restitch-3``, each repaired by
``flow/cts_repair.tcl`` unchanged):

.. list-table::
   :header-rows: 1

   * -
     - Placed chains (``cts-3``)
     - Strict order
     - 1 ps window
     - 4 ps window (the stage's setting)
   * - Scan wire (um)
     - 103,716
     - 351,914
     - 182,938
     - 141,646
   * - SI hold misses at SS / FF
     - 3,277 / 9,569
     - 77 / 418
     - 223 / 1,086
     - 270 / 1,352
   * - Hold buffers
     - 14,142 (+2.9%)
     - 7,231
     - 8,218
     - 8,627 (+1.8%)
   * - Slew buffers
     - 4
     - 1,018
     - 168
     - 67
   * - Hold WNS after repair (ps)
     - -59.1
     - +0.001
     - +0.001
     - +0.003

Strict order adds 248 mm of scan wire and a thousand slew buffers for 1,200 fewer hold
buffers, so the stage takes the window. All figures are on placement-estimated wires; the
restitched database has not been routed.

On the final release time
-------------------------

Run ``cts-5`` (``make cts`` on the placed database of ``place-n10-5``, RTL bfdfaba, the
stage's settings of ``cts-tree-f2``) balanced the core groups to 427.1 ps at SS and 300.2 ps
at FF, with 1,791 delay buffers: 77 ps over the specification's 350. The RTL now has 187
gates on the core clock (one per prefetch entry, queue slot and FIFO slot), and the latest
group is a queue-slot gate of bank 6. Read at SS on placement wires, its path takes 192 ps
to the output of the tree's second level, 55.6 ps through the feed buffer (22 gates),
58.9 ps through the ICGx1 (97.9 ps of output slew), 40.3 ps through the gate's root buffer
and 46.1 ps through its leaf, against about 100 ps from the same level to a free register.
Restitching left 8 SI hold misses at SS and 379 at FF; the repair then left setup at
-30.4 ps and placed 5,314 hold buffers (+1.1% area).

Trials on the same placed database, each a copy of the stage's script changed as listed,
figures at SS on placement wires (the balance target is the latest group's arrival):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Balanced to, SS / FF (ps)
     - Delay buffers
   * - ``cts-tree-g1``
     - gates swapped to ICGx5 SLVT, no root buffer below the gate
     - 393.5 / 288.2
     - 1,214
   * - ``cts-tree-g2``
     - as g1, feeds four levels up
     - 383.0 / 285.6
     - 960
   * - ``cts-tree-g3``
     - as g2 with ICGx8DC SLVT
     - 380.5 / 292.2
     - 898
   * - ``cts-tree-g4``
     - as g2 with feeds three levels up, each gate cloned to drive two leaves
     - 439.6 / 342.6
     - 4,518
   * - ``cts-tree-g5``
     - as g4, one leaf for each clone
     - 498.0 / 391.9 at round 5, stopped
     - --
   * - ``cts-tree-g6``
     - as g1, the gates under each feed split into feeds of at most 8
     - 414.1 / 308.2
     - --
   * - ``cts-tree-g7``
     - as g6, feeds of at most 4
     - 432.1 / 326.5
     - --
   * - ``cts-tree-g8``
     - as g1, no feeds: every gate on a tree of its own from a trunk buffer on the port
     - 702.4 / 463.1
     - --
   * - ``cts-tree-g9``
     - as g8, the trunk's input moved back to the port after the builder (g8 had hung it
       on a register leaf), root buffers kept for gates of more than six leaves
     - 414.2 / 310.4
     - --

The stronger gate and the missing root buffer take 34 ps off; feeding one level higher
takes 10 more, but loads the second level, which slowed its free branch by 30 ps. The
clone trials are not conclusive: the script's loop over instances also visited the clones
it had made (589 and 1,067 gate trees rebuilt for 187 gates), and each feed buffer then
drove up to five times as many gate clock pins. More feed buffers (g6, g7) load the
second-level nets that also drive the free branches, and slow both. A separate gate tree
from the port (g9) reaches the gates as late as the feeds do: the builder gives it the same
five levels and the same 66 ps from the port to its root, so the gate clock pins sit near
220 ps at SS whichever way they are fed, and the gate and its leaf add 110 to 125 ps. The
free registers reach about 290 ps. What remains to try is the gate and leaf: a gate that
drives its registers with no leaf, which needs clones of the gate and a trunk that can carry
their clock pins. None of these changes is in the flow; the routed pass keeps the tree of
``cts-5``.

Seventh pass: late groups and the estimate
------------------------------------------

The sixth pass's routed tree (``final-6``, ``check-clocks-8``) put the core pins between
307.0 and 364.3 ps at SS, with the late derate of the constraints. Pin by pin against the
balanced tree of ``cts-10`` on its placement estimate, routing moved them by +3.9 ps on
average (standard deviation 5.1 ps, -10.6 to +20.8 ps); a group's mean moved by -10.2 to
+15.8 ps. The latest routed pin, ``bank_slice[3].u_bank.op_slid[12]_reg``, gained 13.1 ps
on its clone's net alone (18 registers over 42 x 32 um). Read stage by stage, the tree
had three faults left:

- Six bank 6 groups spread over 57 x 60 um under one clone each, so their registers lay
  up to 31 ps apart where no balance reaches.
- The free leaf buffers joined the nearest clone's leaf net, and one in the south-west
  corner (``clknet_leaf_114``) took 18 of them beside its 10 clones: 61 ps from its
  buffer to the clones, against 35 to 45 ps elsewhere. The release units' gates on it
  set the balance target.
- The nets above the leaf buffers (level 4 of the builder) carried 7 to 20 leaf buffers
  across up to 89 x 51 um and took 50 to 79 ps, against 25 to 30 ps a level above them.

Trials on the placed database of ``place-n10-6``, each the tree stage with a per-group
dump before the balance (at SS, placement estimate, late derate; group maximum at its
quantiles):

.. list-table::
   :header-rows: 1

   * - Run
     - Change from ``cts-10``
     - Minimum / median / 95% / latest group (ps)
   * - ``tree-clones-2``
     - none (the tree of ``cts-10``)
     - 278.9 / 310.1 / 334.3 / 351.8
   * - ``tree-own-b``
     - own core tree above the leaf drivers: leaf buffers of 10 sinks, then 4-way splits
       by location up to the root; 30 um groups
     - 289.2 / 324.2 / 343.0 / 361.0
   * - ``tree-own-c``
     - as b with 8-way splits and a BUFx24 halfway along the trunk
     - 271.0 / 322.4 / 342.8 / 357.6
   * - ``tree-split-e``
     - builder's tree; free leaf buffers placed by distance plus 4 um a load; leaf nets
       of more than 12 loads or 30 um split, level-4 nets wider than 60 um split with
       the copies at their loads' centres; trunk repeater
     - 286.1 / 320.6 / 338.2 / 362.0
   * - ``tree-split-g``
     - free leaf buffers by distance and load, leaf nets split
     - 277.6 / 312.1 / 338.9 / 363.6
   * - ``tree-split-h``
     - as g with groups of at most 30 um
     - 274.4 / 315.1 / 335.9 / 347.9
   * - ``tree-express-i``
     - as h; the latest 10% of groups fed by buffers of their own from two levels up
     - 253.7 / 335.1 / 378.1 / 391.3
   * - ``tree-express-j``
     - as i for the latest 20%
     - 253.8 / 343.6 / 380.4 / 390.5
   * - ``tree-split-k``
     - as h; level-4 nets of more than 10 loads split among copies beside their driver,
       before the leaf nets were split
     - 274.4 / 312.0 / 337.0 / 347.9
   * - ``tree-split-k2``
     - as k, the leaf nets split first (the stage's setting, commit 370cb66)
     - 265.8 / 309.0 / 333.2 / 346.2

The own trees were slower at every level: a buffer driving 3 or 4 loads across 60 to
130 um took 45 to 55 ps on this estimate, against 25 to 30 ps for the builder's levels
of two, and the builder's repair of clock nets had also put a BUFx6f on the trunk ahead
of the own root (83 ps at the root against 65). The trunk repeater made the root 17 ps
later in ``tree-split-e``, and copies of a level-4 buffer placed at their loads' centres
lengthened the level-3 nets (47 ps from 28). Express feeds loaded the level-3 nets with
long branches and made every group under them later. The clones' gate cell matters
little: with every clone swapped to ICGx5 the latest group came 1.0 ps earlier, and with
ICGx8DC or ICGx6p67DC 6.3 ps later, since the stronger gates load the leaf nets more.
Balanced, ``tree-split-h`` placed 2,185 delay buffers and put the core pins between
319.5 and 347.9 ps (``cts-10``: 306.5 to 348.9). What ``tree-split-k2`` gives after the
balance, the route and extraction is the seventh pass's to show.

Twelfth pass: the clock pins over the slew limit
------------------------------------------------

Sign-off read 16 register clock pins over 60 ps at TT on ``final-8`` (``signoff-6``,
worst 63.39 ps). Read pin by pin at TT on that block's extraction (every register and
SRAM clock pin over 55 ps, with its net), they hang on gate clones of banks 3, 6, 7
and 8, each an ICGx5 driving 19 registers spread over 17 to 28 um by 15 to 26 um, with
74 to 82 um of wire, most of it on M3 and M4; the clone stands at its registers' centre
(``entry_gate.gate_clone2`` of bank 3: at 256.6, 165.6 um, loads' centre 255.9, 166.2,
loads from x 234.9 to 262.5). The clone's own output edge is 38 to 45 ps, and the wire
to the farthest registers adds up to 20 ps. The tree's placement estimate saw none of
this: on the same tree (``cts-15``) it put every register clock pin under 50 ps, and 99%
of them under 41.1 ps.

The same reading found bank 4's SRAM clock pin at 87.0 ps at TT, which sign-off's count
of register pins leaves out. Its leaf buffer stood beside the leaf buffer of the nearest
bank 4 register on the same net, 43.4 um from the pin, and drove 46 um of M3 to it.

Trials on the placed database of this build (``place`` of the eleventh pass), the tree
stage alone at 2 threads, each judged on the tree's own estimate at SS (the balance's
latest core group) and at TT (clock-pin slews):

.. list-table::
   :header-rows: 1

   * - Run
     - Change from ``cts-15``
     - Core groups balanced to (SS)
     - Clock pins at TT (estimate)
   * - ``cts-15``
     - none: leaf drivers of at most 20 registers within 30 um
     - 344.1 ps, 2,632 delay buffers
     - registers under 50 ps; SRAM pins 16.0 to 92.5 ps (bank 4)
   * - ``tree-leaf-16``
     - clone and leaf groups of at most 16 registers within 26 um
     - 367.1 ps in the balance's fourth round, where it was stopped
     - not read
   * - ``tree-leaf-14``
     - groups of at most 14 within 22 um, and the SRAM buffers beside their pins
     - 393.5 ps in the balance's fourth round, where it was stopped
     - not read
   * - ``tree-macro-1``
     - the SRAM clock pins' buffers beside their pins, nothing else
     - 344.7 ps, 2,659 delay buffers
     - registers at most 45.5 ps; SRAM pins 15.3 to 17.2 ps

Smaller groups put more clones on every leaf net above them, and the latest core group
came 23 and 49 ps later, so the insertion limit rules them out. The SRAM buffers beside
their pins cost nothing measurable, and the tree stage takes that change (flow/cts.tcl);
it enters the block with the next build from the tree. For the 16 register pins the
estimate gives no measure, so the next attempt has to be judged on a routed tree: a
second clone for the widest groups only, or a stronger gate for them alone (every clone
as ICGx8DC made the latest group 6.3 ps later in the seventh pass's trials).

Sixteenth pass: the tree's nets on M6 and M7
--------------------------------------------

The fifteenth pass's routed block (``final-14``) put the latest core pin at 389.9 ps at
SS. Read stage by stage on its extraction, the path to it ran through the port buffer
(8.1 ps to its input), the trunk's stage (57 ps over 148 um), the root and five levels of
the builder (240 ps to the leaf buffer's input; 77 ps of it in the stage above the leaf
buffer, whose net carried 12 leaf buffers over 146 um) and the leaf buffer and gate clone
(85 ps). The route laid these nets on M4 and M5 (the trunk 32 um of M4 and 114 um of M5,
the net above the leaf buffer 65 and 81 um), at 19 to 20 ohm/um, and the trunk read
3.19 kohm, the resistance of the minimum width despite its wide rule. The stage's
``set_routing_layers -clock M4-M7`` had held no net: the global route read the
constraints only after routing, found no clock net (GRT-0019 in ``grt-19``) and routed the
tree as signal nets.

Per-group dumps before the balance, on the placed database of ``place-n10-13`` (at SS,
placement estimate, late derate; group maximum at its quantiles, 2,098 core groups):

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Minimum / median / 95% / latest group (ps)
   * - ``tree-layers-0``
     - that of the fifteenth pass (clock estimate of M5)
     - 317.8 / 348.3 / 365.7 / 380.6
   * - ``tree-layers-1``
     - clock layers M6 and M7 and the estimate of M6 (commit 2544eb3)
     - 296.1 / 324.9 / 339.9 / 345.8
   * - ``tree-layers-2``
     - as 1, with the split of crowded level-4 nets matching the builder's present names
       (a trial copy of the stage, not committed; 10 buffers above the leaf buffers)
     - 289.9 / 318.4 / 334.0 / 345.3

M6 and M7 have 12 and 13 ohm/um on the platform's estimate. The global route now reads
the constraints before routing, found 3,852 clock nets in ``grt-20`` and gave the tree's
nets guides on M6 and M7, the leaf buffers' nets to the clones included; the clone nets,
which reach register clock pins, stay on the signal layers. The balance of ``cts-19``
placed 1,177 delay buffers (2,627 in ``cts-18``) and put the core groups at 345.8 ps.

Routed before the ECO (``route-15``, ``check-clocks-routed-2``), the core pins lay between
312.4 and 355.8 ps at SS, 10.0 ps over the balance's estimate; on the final database
(``final-15``, ``check-clocks-17``) between 311.5 and 355.3 ps, against 340.8 to 389.9 ps
on ``final-14``. Stage by stage on the path to the latest pin (``route-15`` against
``final-14``), the levels above the level-4 buffer came 23 ps earlier, the level-4 stage 9
ps and the leaf buffer and clone 2 ps. The 37 groups over 350 ps before the ECO were 31 of
bank 2 under ``clkbuf_4_13__f`` and six of banks 5 to 7. The tap trees' root chains, which
now stop short of 255 ps, read at most 270.2 ps.

The stage's split of crowded level-4 nets (``tree-split-k``) no longer acts: it picks the
nets above the leaf buffers by a name with three numbers, and the builder now names them
``clknet_4_13__leaf_core_clk`` and the like, so ``cts-18`` and ``cts-19`` added no buffer
above the leaf buffers. A trial copy of the stage that matches the present names
(``tree-layers-2``) split 10 of them and took 6 ps off the median group and 0.5 ps off the
latest, now a bank 1 group under ``clkbuf_4_7__f``, so it was not taken into this pass. What
stands between the tree and 350 ps is the latest 5% of the groups, 334 to 345 ps on the
estimate, spread over several level-4 branches.

Seventeenth pass
~~~~~~~~~~~~~~~~

The seventeenth pass is built from synthesis (``synth-n10-9``, ``place-n10-14``), since the
sweep's margin changed in the join bank's RTL. The placer put tap 2's release unit at the
west edge of the core (x = 10 to 22 um), and the builder's level-4 buffer above its leaf
buffers, ``clkbuf_4_1__f``, at its branch point (94.7, 73.2 um), right above the level-3
buffer, 81 um from the farthest of its 18 loads. In ``place-n10-13`` that buffer stood at
(60.3, 68.8 um) with its loads from x = 10 to 104 um. The balance of ``cts-20`` put the
core groups at 361.7 ps on the estimate, 15.9 ps later than ``cts-19``, with 2,134 delay
buffers (1,177 in ``cts-19``).

.. code-block:: text

   clkbuf_3_0_0_core_clk/Y (BUFx16f)         23.9   (level 3 at 181.5 ps, early derate)
   clkbuf_4_1__f_core_clk/Y (BUFx24)         31.9   18 loads, 74.5 fF
   clkbuf_leaf_2_core_clk/Y (BUFx16f)        59.3   8 loads, 24.1 fF
   ...entries[0].gate.gate_clone1/GCLK       34.5   20 loads (ICGx5)

Per-group dumps before the balance on ``place-n10-14`` (at SS, placement estimate, late
derate, 2,033 core groups), each with a trial copy of the tree stage that was not
committed:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Minimum / median / 95% / latest group (ps)
   * - ``tree-p14-0``
     - as committed
     - 302.7 / 331.9 / 345.6 / 361.7
   * - ``tree-p14-1``
     - the split of crowded level-4 nets matching the builder's present names (9 buffers)
     - 290.4 / 326.1 / 345.2 / 362.9
   * - ``tree-p14-2``
     - as 1, the level-4 nets split into groups within 40 um, and a copy whose group lies
       more than 30 um away placed at the group's centre (18 buffers)
     - 297.3 / 327.0 / 352.1 / 370.3
   * - ``tree-p14-3``
     - every level-4 buffer moved to the centre of its loads' bounding box
     - 304.9 / 335.3 / 352.4 / 363.0

None of them moved the latest group earlier. Moving a level-4 buffer towards its far loads
lengthens the level-3 net above it, and the level-4 buffers of both halves of that net then
arrive 4 to 6 ps later (216.5 and 217.3 ps against 211.3 ps), while the stage of the far
leaf buffers stays near 70 ps. The build went on with the committed stage. In ``tree-p14-0``
16 groups are over 355 ps, 28 over 350 ps and 133 over 345 ps, in tap 2's and tap 0's
release units and in banks 0, 1 and 2, so reaching 345 ps on the estimate needs more than
the west edge's branch.

Eighteenth pass
~~~~~~~~~~~~~~~

Read stage by stage on ``final-16`` (at SS, late derate, latest pin path), the core tree
ran: port 8.6 ps, port buffer ``clkport_core_clk`` 34.0, ``wire22724`` 60.6, root
``clkbuf_0_core_clk`` 102.0, level 1 130, ``clkbuf_2_0_0_core_clk`` 155, its serial twin
``clkbuf_2_0_1_core_clk`` 182.7, level 3 209, level 4 ``clkbuf_4_1__f_core_clk`` 245.9 (18
loads), leaf buffer 300, then delay buffers and the gate clone to about 350 ps.
``wire22724`` is a BUFx12f that the builder's ``-repair_clock_nets`` put on the trunk at
(167.7, 170.4) um, and each level-2 buffer drove one more buffer of the tree and nothing
else. Together those single-load stages took 25 to 45 ps on the way to every core pin.

Two more trial copies of the tree stage on ``place-n10-14``, with the per-group dumps of
the seventeenth pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Minimum / median / 95% / latest group (ps)
   * - ``tree-p14-4``
     - after the port buffers, every buffer of the core tree above the leaves that drives
       exactly one other tree buffer (the trunk repeater and the four serial level-2
       buffers) taken out, its load hung on its input net
     - 273.2 / 310.8 / 326.4 / 338.6, none over 350 ps
   * - ``tree-p14-5``
     - as 4, the level-1 buffers upsized to BUFx24
     - latest group 342.2

``tree-p14-4`` moved the latest group 23.1 ps earlier, and its latest groups were those
under ``clkbuf_4_14__f`` (banks 3 and 4, east, 338.6 ps), ``clkbuf_4_1__f`` (tap 2's
release unit, west edge, 335.4 ps) and ``clkbuf_4_13__f`` (332.8 ps). It is now the tree
stage (commit 7b4df61). ``tree-p14-5`` was not taken.

``cts-21`` (the eighteenth pass, built from synthesis at commit 9ea5d85: ``synth-n10-10``
125,080 cells, ``place-n10-15`` with the core setup at +4.0 ps, the same as
``place-n10-14``; ``cts-22``, the rebuild of the same commit on a new machine, repeated
every figure of this paragraph) took out 5 single-load buffers and balanced 2,253 groups with 2,102
delay buffers; the core groups stand at 338.6 ps at SS and 240.3 ps at FF on the estimate
(latest ``bank_slice[3].u_bank.descriptor_gate.gate_clone1``), 23.1 ps earlier than
``cts-20``.

Routed (``route-17``), the own clock check before the ECO (``check-clocks-routed-4``, run
by hand on a copy of the routed database) reads:

.. code-block:: text

   core_clk SS   302.2 to 360.4 ps, mean 322.3, skew 58.2 ps (latest bank_slice[5].u_bank.queue_entry[292])
   core_clk FF   202.2 to 262.3 ps, skew 60.2 ps
   taps SS       at most 275.2 ps (tap 1)

Routing added 21.8 ps at the latest pin to the balance's estimate (28 ps in the
seventeenth pass). The ECO's functional session now reads each group's latest pin at SS on
the routed block's extraction before its repair and takes delay buffers of the balance out
of every group over the domain's limit less 5 ps (commit 9ea5d85, flow/clock_split.tcl).
A copy of it in a session of its own (``clock-trim-probe-2``) on ``route-17`` with the
check's extraction found 16 core groups over 345 ps, every one with a chain, and took one
BUFx2 out of each (19.6 to 22.4 ps as read); ``clock-trim-probe-1`` had run it on the
tree stage's database with the core figure lowered to 335 ps (330 ps with the margin), where it took
300 buffers out of 300 chains and named 23 groups over that figure with no chain.

After the ECO's clock trim and split, the own clock check on the final database reads
(``check-clocks-19`` on ``final-17`` by hand, ``check-clocks-20`` on ``final-18``, and
``check-clocks-21`` on the third build ``final-19`` beside the sign-off run ``signoff-15``,
each with the same figures):

.. code-block:: text

   core_clk SS   302.8 to 346.9 ps, mean 325.2, skew 44.1 ps (latest bank_slice[5].u_bank.queue_entry[1059])
   core_clk FF   204.7 to 252.6 ps, skew 47.9 ps
   SRAM clock pins, core, SS   313.8 to 335.2 ps
   tap0_clk SS   at most 258.0 ps      tap1_clk SS   at most 275.0 ps
   tap2_clk SS   at most 267.6 ps      tap3_clk SS   at most 262.4 ps    (limit 300 ps)

The core insertion meets 350 ps with 3.1 ps to spare, 54.4 ps earlier than on ``final-16``
(``check-clocks-18``, 401.3 ps), and the check that failed there passes. The margin is
small. The trim read 16 core groups over 345 ps, from 345.5 to 360.4 ps (bank 5's queue
gates, bank 0's FIFO gates and three leaf buffers), and the latest pin of the final
database, ``bank_slice[5].u_bank.queue_entry[1059]``, is none of the 16 latest pins that it
named; the split, the repair and the route after the trim put that pin at 346.9 ps.
