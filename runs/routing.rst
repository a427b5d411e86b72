Global route
============

The global route starts from the repaired clock-tree database, with the router's
capacity reduced by 0.25 on M2 to M7 as at placement. Pin access alone took 9.5 minutes
on 8 threads for the 124,000 cells of ``cts-3``.

``grt-1``, on ``cts-3``, was still over capacity after its first pass and ran its extra
iterations at about one a minute, with no overflow figure printed between them. It was
stopped at iteration 9 of 100 after 11 minutes. The derated resources it reported:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1549599       1113560          28.14%
   M3         Vertical      2123079       1577937          25.68%
   M4         Horizontal    1635191       1219052          25.45%
   M5         Vertical      1757499       1290916          26.55%
   M6         Horizontal    1480556       1002454          32.29%
   M7         Vertical      1319229        897862          31.94%

``grt-2`` ran the same route with three extra iterations, to get its congestion report
quickly. It did not get there: the router kept dropping the clock tree's double-spacing
rule from one net at a time (``GRT-0273 Disabled NDR (to reduce congestion)``, seven
nets in four minutes) and started its extra iterations again after each. The tree had
the rule on the roots of about 200 trees (the six clock ports and the 187 clock gates),
so this would have taken hours. It was stopped, and the trees are now built with no
non-default rule (``-apply_ndr none``).

``grt-3`` ran the stage again on the trees without the rule (``cts-4``, the same balance
and repair figures as ``cts-3``). The router no longer dropped rules, but its extra
iterations still took about a minute each, and it was stopped at iteration 12 of 100
after 13 minutes with no figure between iterations. So the non-default rule was not what
kept ``grt-1`` from converging.

``grt-4``, a diagnostic route of the ``cts-4`` database with three extra iterations and
the same 0.25 adjustment, wrote the congestion report. All of its overflow is horizontal:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1113560        424954           38.16%             3 /  0 / 165
   M3             1577937        677619           42.94%             0 /  0 /  0
   M4             1219052        411919           33.79%             4 /  0 / 394
   M5             1290916        249905           19.36%             1 /  0 /  7
   M6             1002454        400989           40.00%             2 /  0 / 96
   M7              897862         15797            1.76%             0 /  0 /  0
   Total          7101781       2181183           30.71%            10 /  0 / 662
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%

Usage is 31% over the block, so the overflow is local: 484 tiles, one or two tracks over
each. Binned in 20 um squares, it lies in the middle strip between the two bank rows and
at the mouths of the bank channels (x from 120 to 160 um and from 200 to 220 um, y from
80 to 130 um), where the broadcast bus from the crossbar and the record buses to the
builder turn into the channels, with a second, smaller band at the tap channels (y near
30 and 50 um). M7 carries under 2% and M5 under 20%.

``grt-5`` repeated ``grt-4`` with the adjustment on M4 and M6 lowered to 0.10, since those
layers held most of the overflow with spare tracks around it. The overflow fell from 662
to 7 in the same three extra iterations:

.. code-block:: text

   M2             1113560        392690           35.26%             1 /  0 /  1
   M4             1371061        430724           31.42%             1 /  0 /  4
   M5             1290916        222602           17.24%             0 /  1 /  2
   M6             1298614        417219           32.13%             0 /  0 /  0
   Total          7549950       2135700           28.29%             2 /  1 /  7

The global-route stage now takes these adjustments. It has not run with them yet, so
whether its 100 extra iterations clear the last 7 and what the repair adds on top is
still open. Further fixes, if needed: soft placement blockages over the channel mouths
and the middle of the strip, so that the placer keeps them for wires; a smaller
adjustment on M4 and M6, which have the overflow and spare capacity around it; and fewer
hold buffers (the chains stitched again by clock latency), which sit in the same dense
channels. The placement's own estimate (``place-n10-2``) had 2.46% of its tiles over
capacity. The 14,142 hold buffers and 2,290 delay buffers of the clock-tree stage add
about 16,400 cells to the 99,900 standard cells that were placed (taps aside), mostly in the
dense bank channels.

``grt-6`` (commit d725efa with the stage's hold repair taken out, database of ``cts-4``)
ran the global-route stage with those adjustments. It reached no overflow after six extra
iterations in 4 minutes 18 seconds (pin access took about 10 minutes before it):

.. code-block:: text

   M2             1113560        432610           38.85%             0 /  0 /  0
   M3             1577937        657425           41.66%             0 /  0 /  0
   M4             1371061        398583           29.07%             0 /  0 /  0
   M5             1290916        220139           17.05%             0 /  0 /  0
   M6             1298614        411783           31.71%             0 /  0 /  0
   M7              897862          9358            1.04%             0 /  0 /  0
   Total          7549950       2129898           28.21%             0 /  0 /  0

Wire length 1,488,837 um over 123,210 nets. The repair on the global route's parasitics
fixed 7 slew nets with 10 buffers and brought setup from -24.7 ps (126 endpoints) to
+0.3 ps; after the incremental route the stage reads -0.6 ps at SS
(``tap_slice[2].u_release.queue_release[119]_reg/D``). Hold reads -111.1 ps at SS and
-83.9 ps at FF on 5,889 endpoints, worst at the SI pin of a bank 6 queue entry. The first
attempt of this stage also repaired hold on the global route's parasitics; it made no
progress in 45 minutes, since every buffer reroutes its nets, and was stopped. The stage
now repairs setup only, and the hold misses go to the restitched chains (the repair after
the tree) and to the routed database.

Detailed route and the first extracted timing
---------------------------------------------

``route-1`` (8 threads) routed the database of ``grt-6`` to no router violations in about
55 minutes and then stopped at the fill on DPL-0050: the SLVT cells need SLVT fillers, and
the routed database had not been saved. The routed database is now written before a fill
stage of its own, which takes the fillers of both threshold voltages. ``route-2`` repeated
the route: no router violations after the fifth iteration, no antenna violations (the kit
has no antenna rules), 657,270 fillers, 62% utilization (36,707 um2 of cells), die
282.312 x 218.160 um. ``gds-1`` streamed it with the platform's layer map: 139 cells, the
two SRAM models empty as expected, no error.

``final-1`` extracted it with the platform's rules and read the SPEF at each corner:

.. code-block:: text

   core setup, SS   -59.8 ps  u_record_builder.select_second[43]_reg/D   TNS -2,507 ps
   core hold,  SS  -129.7 ps  bank_slice[6].u_bank.queue_entry[1125]_reg/SI
   core hold,  FF   -94.4 ps  the same pin
   tap hold,   SS   -50.2 ps  tap_slice[1].u_ingress.dlid[13]_reg/D (a descriptor input)
   max slew         about 220 pins over the limit, worst 501.8 ps against 320

The hold misses are the scan shift paths of chains stitched before the tree, which this
database still has, and the tap descriptor inputs. Setup lost 60 ps against the global
route's estimate on the record builder's select path. All of it is on the RTL of 1fa4c5a
and the tree of ``cts-4``. The parts of sign-off that finished on it by the end of the
session (``signoff run --only`` with its own folder): size, placement, grid and macros
passed, antenna had nothing to judge, and structure failed on the 16 constant
``rec_tkeep`` bits and the 64 unread opcode and reserved descriptor bits, which the
interface fixes and which the configuration now allows with that reason. The timing, DRC
and LVS runs had not finished when the session ended.

The first routed pass: partial sign-off
---------------------------------------

Run ``signoff-r2``: the parts of ``signoff run`` that finished on the database of ``route-2`` (RTL 1fa4c5a),
each with ``--only`` and a folder of its own, in the session after the one above:

.. code-block:: text

   drc           PASS  3,860 s, 128 of 638 windows read
   parasitics    PASS
   corners       PASS
   routing       FAIL  1 Corner_Spacing on M3 at tap_slice[3].u_buffer.high_memory.read_data[28]
   electrical    FAIL  212 pins over the slew limit, worst 0.476 ns at SS against 0.32;
                       1 pin over its capacitance limit, 23.75 fF against 23.04
   slack         FAIL  setup -59.8 ps; hold -129.7 ps at SS and -94.4 ps at FF on SI pins;
                       output hold in scan mode -248 ps at scan_out[15]
   clocks        FAIL  clock-pin slew at TT 89.7 ps against 60 on 85 pins; in scan mode the
                       registers on port paths lie up to 0.367 ns (SS) and 0.281 ns (TT)
                       from their mean against 0.25 (u_regs.held_data[22] at 64 ps against
                       a mean of 432 ps; 538 of 821 such registers out)
   size, placement, grid, macros   PASS
   structure     PASS once the interface's constant and unread bits were allowed

The scan-mode port skew comes from the trees, not the RTL: one tester clock drives all six
clock pins in that mode, and the core tree is three to four times as deep as the tap and
management trees. The flow now delays the tap and management trees at their roots (see
the record of the clock trees). The DRC, LVS and whole run had not been repeated on the
second pass below when this was written.

The second pass, on the final release time
------------------------------------------

``grt-7`` (database of ``cts-5``, RTL bfdfaba) reached no overflow after three extra
iterations; pin access took 13 minutes and the global route 2.5. After its repair, setup
reads -52.6 ps at SS (TNS -1,866 ps), from ``u_release_time.base_pair[43]`` to
``tap_slice[1].u_release.due_held[2]``: the 40-bit add of the release base and the offset
and the comparison after it, with 424.8 ps of launch clock against 334.7 ps of capture
clock, so about 55 ps of the miss is tree skew between the release-time unit and the tap
release stage. Hold reads -4.5 ps at SS and -24.4 ps at FF.

``route-3`` (8 threads) routed it to no router violations in 81 minutes, at a peak of
23.5 GB: 1,262,104 um of wire, 1,468,718 vias, 123,173 components before the fill, 60%
utilization. ``gds-2`` streamed it: 157 cells, no error. ``final-2`` extracted it with the
platform's rules:

.. code-block:: text

   core setup, SS   -43.7 ps  u_record_builder.select_first[41]     TNS -1,494 ps
   core hold,  SS   -14.3 ps  bank_slice[3] op_reference[4]
   core hold,  FF   -26.3 ps  bank_slice[6] queue_entry[691] SI
   tap hold,   FF   -15.0 ps  tap 1 buffer SRAM write data input 0
   register port hold, FF  -2.8 ps; tap ICRC stage -5.4 ps
   max slew         105 pins over the limit, worst 441 ps against 320

Restitching by clock latency took the SI hold misses from 130 ps to 26 ps. The core tree's
skew report read 205.8 ps of setup skew with 413.1 ps of source latency. The whole
sign-off run on this database was started and then ended with the session, before a
verdict; the only items read before then passed (lock, size, design, structure, bench,
coverage, equivalence, crossings, gate simulation, RTL simulation, grid).

The third pass, from a clean build folder
-----------------------------------------

The build folder was empty at the start of this pass, so ``make`` rebuilt every stage from
the committed files, at 8 threads. ``place-n10-6`` repeated ``place-n10-5`` exactly (core
setup +1.9 ps, taps +697.4, management +5,404.7), which shows that placement repeats at a
pinned thread count. ``cts-6`` is ``cts-5`` with the root delays of the tap and management
trees added after the balance. The balance came out as before (427.1 ps at SS and 300.2 ps
at FF for the core), and the root chains took 55 buffers:

.. code-block:: text

   Clock tree root delay: tap0_clk   9 buffers, latest pin 144.8 ps -> 282.6 ps at SS (floor 280.0)
   Clock tree root delay: tap1_clk   9 buffers, latest pin 142.3 ps -> 280.1 ps at SS (floor 280.0)
   Clock tree root delay: tap2_clk   8 buffers, latest pin 157.2 ps -> 279.4 ps at SS (floor 280.0)
   Clock tree root delay: tap3_clk   9 buffers, latest pin 145.0 ps -> 282.9 ps at SS (floor 280.0)
   Clock tree root delay: mgmt_clk  20 buffers, latest pin 95.5 ps -> 403.9 ps at SS (floor 400.0)

The floor is measured on the register clock pins only. The clock check, which also counts
the SRAM clock pins, read tap 0 at 304.3 ps on the tree database and 308.1 ps after routing,
over the tap limit of 300 ps. The floor now counts the SRAM clock pins and is 270 ps for the
tap trees (not yet run through the flow). The repair after the tree placed 5,908 hold
buffers (5,314 in ``cts-5``).

``grt-8`` reached no overflow, with setup at -52.9 ps after repair on the same release-time
path as ``grt-7``. ``route-4`` routed to no router violations in 85 minutes (peak 23.6 GB):
1,263,358 um of wire and 1,473,068 vias, 60% utilization (35,495 um2 of cells). ``gds-3``
streamed 159 cells with no error. ``final-3`` read:

.. code-block:: text

   core setup, SS   -58.3 ps  u_record_builder.select_first[37]     TNS -2,058 ps
   core hold,  SS   -16.4 ps  bank_slice[3].u_bank.op_reference[4]
   core hold,  FF   -24.6 ps  bank_slice[6].u_bank.queue_entry[691] SI
   tap hold,   FF   -13.6 ps  tap 1 buffer SRAM write data input 0
   max slew         139 pins over the limit, worst 443 ps against 320

The worst slew pins are the loads of two tie cells, ``record[454]`` with 24 loads and
``record[68]`` with 28, which no repair buffers since their nets are constant. On the placed
database, ``repair_tie_fanout`` for TIELO and TIEHI split the 34 tie nets (the largest with
64 loads) into 806 of one load each, and legalization then passed. It is not in the flow
yet. The next slew pins are placement buffers (BUFx2 in LVT) that drive long routed wires.

The setup miss is made mostly by the tree. On the path of ``grt-8``, read on the repaired
tree database, the launch clock passes 7 delay buffers after the fourth level and reaches
417.7 ps, and the capture clock passes 4 and reaches 329.9 ps with the early derate. The
two branches share only the first two levels, so about 40 ps of the miss is the 5% derate on
each side of the uncommon tree and the rest is balance lost after the tree stage.

The project's own checks on ``route-4`` (``check-clocks-3``, ``check-gray-3``,
``ir-route-3`` and the rest, 4 threads each):

.. code-block:: text

   check-clocks     FAIL  core 332.5 to 439.4 ps at SS, skew 107.0 ps (limits 350 and 80);
                          at FF 230.7 to 304.1 ps, skew 73.4 ps; tap 0 308.1 ps at an SRAM
                          write clock (limit 300); taps 1 to 3 at most 295.8 ps, skew at most
                          40.6 ps; management 425.1 to 431.2 ps
   check-gray       PASS  worst spread 148.9 ps (tap 2 time of day, SS), worst bit delay
                          283.7 ps against 888 ps, 32 buses and corners
   ir               PASS  2.17% on VDD, 1.87% on VSS against 3%
   scan-sim-route   PASS  16 chains, 27,555 flops, 4,628 shift cycles, 347 crossing flops take SI
   check-floorplan  PASS
   check-outline    PASS  SLVT 6.80% of cells, starting utilization 52.17%
   reset-sim        PASS  control outputs known in 4,157 samples after every reset

Run ``bad-inputs-1`` (``make check-bad-inputs``) gave each of these layout checks a
database with one fault, from the scripts in tests/cases/bad_inputs. Every check failed
and named the fault: SLVT share 35.00% (outline), an SRAM with 8 um of channel on its pin
edge (floorplan), skew 174.6 ps in tap 1 from ten buffers before one clock pin (clocks),
a spread of 528.6 ps from 24 buffers on one write-pointer bit (Gray), and 8.64% of drop on
VDD with 770 vias removed (IR, on the placed database; on the routed database of ``route-4``
it read 10.37%).

While these checks ran, the tap floor of 270 ps was committed. ``make ir`` depends on the
routed database, so it started to rebuild from the clock-tree stage. It was stopped during
the repair, before any routed file was touched, and the remaining checks ran with ``make -o``
on the routed database. The tree and restitch it left (``cts-7``) show the new floor: tap
latest pins of 267.6 to 277.1 ps at SS with 7 or 8 root buffers a tap. Its build folder now
holds that tree, so the next ``make`` rebuilds from the repair after the tree.

ECO on the routed database
--------------------------

``eco-trial-1`` ran the repair steps of flow/eco.tcl on a copy of ``route-4``, on the
parasitics extracted with the platform's rules, with no routing afterwards (the new nets
have no wire load, so the figures are optimistic):

.. code-block:: text

   step            setup SS   hold SS   hold FF   slew violators
   before           -58.3     -16.4     -24.6        139
   repair_design    -58.3     -16.4     -24.6         76
   repair_timing    -4.9      -16.4     -24.6         76
   repair hold      -4.9      +3.7      0.0           76
   legalized        -4.9      +3.7      0.0           76

The slew pins left are mostly the loads of the two tie cells, which repair_design does not
buffer.

``eco-1`` then ran the whole of flow/eco.tcl on the same copy, at 6 threads, beside the
sign-off run. Its repair matched the trial (setup -4.9 ps before routing, 856 hold buffers
to +0.009 ps, 94 cells resized) and marked 2,099 nets to route again. The detailed route
then worked on the whole block, not only on those nets: its first iteration read every
net's guides and grew to 28.7 GB in 17 minutes, and the kernel ended it for memory at
2,735 router markers (the sign-off run held about 12 GB at the time). The process had been
given the highest kill priority so that the sign-off run would survive, and it did. The
ECO stage needs the machine to itself, about as long as a detailed route, and it is not
part of ``make`` yet.

The whole sign-off run
----------------------

``signoff-1`` is ``signoff run signoff/pie.toml`` on ``route-4`` and ``gds-3``, both
modes, at every corner. What failed:

.. code-block:: text

   slack       setup/func/SS   -58.3 ps, 127 endpoints, TNS -2.058 ns
               hold/func       -16.4 ps SS (8), -16.9 ps TT (40), -24.6 ps FF (743)
               hold/scan       -83.2 ps SS, scan_in[15] to u_regs.mgmt_reset_q SI;
                               -67.6 ps TT and -63.5 ps FF, scan_in[4] to a bank 6 SI
   electrical  slew            91 pins at SS, 65 at TT, 117 at FF over 320 ps, worst 444 ps
               port_buffers    13 inputs reach logic with no buffer (rec_tready, reg_req,
                               scan inputs)
   clocks      slew at TT      106.0 ps against 60 on 163 pins, worst in tap 0

Everything else passed, among them drc, lvs, grid, ir, power, parasitics, corners, sdc,
constrained, exceptions, crossings, equiv, gatesim, rtl, bench, coverage and mutants. The
scan-mode port skew and the scan output hold, which failed on ``route-2``, now pass: the
root delays put the tap and management registers near the core's. Their cost is the
scan input hold: the first flop of the management chain is now clocked at about 430 ps,
while the input budget counts from the mean. The flow repairs hold in functional mode
only, so it never sees these paths, and the scan inputs have no input buffer to carry a
hold fix. Each miss is listed in signoff/pending with its figure.

The run took 93 minutes (its routing check alone 5,575 s from the start) and ended with
``SIGNOFF FAIL``: 25 checks passed, and slack, clocks, electrical and record failed. The
record check fails because no run has been recorded with ``--record`` yet, which waits for
settled figures. Its figures: 97,569 synthesized cells, die 61,589 um2, cell area
19,297 um2, wire 1.263 m, 184.84 mW at TT, setup slack -58.3 ps, hold slack -83.2 ps. The
run read the earlier pending list, whose rows did not carry sign-off's keys; the list now
names every failing item by its key, so that a repeat would read OPEN rather than FAIL if
nothing else changed. That repeat has not been run.

The fourth pass: the first sign-off run's misses
-------------------------------------------------

Each change of this pass answers one item of ``signoff-1`` (commit 61a1a0e), and the flow
was rebuilt from the clock tree on the placement of ``place-n10-6``:

.. code-block:: text

   miss in signoff-1                          change
   port_buffers, 13 inputs unbuffered         a BUFx4 at every input with a load other than a
                                              buffer (520 inputs, the descriptor buses among them)
   slew up to 444 ps on two tie nets          repair_tie_fanout, one tie cell a load
   setup -58.3 ps, hold -24.6 ps at FF        20 ps margins for setup and hold at the tree stage,
                                              20 ps for setup at global route
   scan_in hold -83.2 ps                      a hold repair under the scan constraints, in a
                                              stage of its own after the functional repair
   clock-pin slew 106.0 ps at TT              leaf clusters of 20 sinks across 40 um (were 30
                                              across 60)

``cts-8`` is the tree stage with the smaller clusters. The balance put the core groups at
441.1 ps at SS and 313.7 ps at FF (427.1 and 300.2 ps in ``cts-6``), with 2,648 delay
buffers, and the root chains brought the taps' latest pins to 266.5 to 268.2 ps at SS
against the floor of 270 ps (management 403.9 ps), with 51 root buffers. The restitch left
13 SI hold endpoints below zero at SS and 446 at FF (1,098 and 8,489 before). The repair
placed the 520 input buffers and 806 tie cells (244 TIELO, 562 TIEHI), took setup from
-112.6 to -32.6 ps with the margin counted (one path: a release-time compare into
``tap_slice[3].u_release.request_held``), and placed 5,369 hold buffers. ``scan-hold-1``,
the new stage, read the worst hold in shift at -41.9 ps at SS and -28.2 ps at FF before its
repair and +3.5 and 0.0 ps after, with 27 buffers. Read on the repaired tree database, the
timing was -33.2 ps of setup at SS and -4.7 ps of hold at FF (a bank SRAM write data pin).

The setup path of ``cts-8`` shows where the miss comes from. The launch flop
(``u_release_time.base_pair[43]``) is clocked at 427.0 ps with the late derate, the
capture flop at 366.4 ps with the early one; without the derates the two lie about 23 ps
apart. Each branch has seven BUFx2 delay buffers of the balance below the fifth level, and
the 5% derates on the uncommon 230 ps of each branch cost about 40 ps, of which the
reconvergence credit gives back 31.2 ps. The data path is 773 ps of a 40-bit time compare
in SLVT cells already. A balance that puts its delay higher in the tree, where branches
share it, would cut this loss; it is not tried yet.

``grt-9`` reached no overflow; its repair left setup at -48.3 ps (``tap_slice[1].u_release``
``.due_held[2]``) and hold at -2.3 ps at SS. ``route-5`` routed to no router violations in
88 minutes (peak 23.6 GB): 1,265,637 um of wire and 1,481,721 vias, 60% utilization
(35,649 um2 of cells). ``gds-4`` streamed 164 cells with no error. ``final-4`` read:

.. code-block:: text

   core setup, SS   -45.5 ps  u_record_builder.select_first[25]     TNS -1,632.5 ps
   core hold,  SS   -5.7 ps   bank_slice[6].u_bank.queue_entry[38] SI
   core hold,  FF   -20.5 ps  bank 6 SRAM write data input 33
   tap hold,   FF   -8.6 ps   tap 2 buffer SRAM write address input 0
   max slew         41 pins over the limit at SS, worst 373.9 ps against 320

The tie nets are gone from the slew list. What is left are placement buffers whose routed
wires are longer than the estimate, the worst a BUFx2 with 10 loads over 35 x 13 um.
Setup improved by 12.8 ps and the FF hold by 4.1 ps on ``final-3``, but neither is met.

The project's own checks on ``route-5`` (4 threads each, beside the sign-off run):

.. code-block:: text

   check-floorplan  PASS
   check-outline    PASS  SLVT 7.55% of cells, starting utilization 52.17%
   check-clocks     FAIL  core 380.9 to 468.2 ps at SS, skew 87.3 ps (limits 350 and 80);
                          at FF 274.9 to 332.5 ps, skew 57.6 ps; taps 245.3 to 278.2 ps at
                          SS, skew at most 32.8 ps; management 427.5 to 433.2 ps
   check-gray       PASS  worst spread 125.8 ps (taps 0 and 1 time of day, SS), worst bit
                          delay 278.7 ps against 888 ps, 32 buses and corners
   ir               PASS  2.37% on VDD, 2.11% on VSS against 3%
   scan-sim-route   PASS  16 chains, 27,555 flops, 4,628 shift cycles, 347 crossing flops take SI
   reset-sim        PASS  control outputs known in 4,157 samples after every reset

The tap trees now meet their insertion limit with the SRAM pins counted (278.2 ps against
300; 308.1 ps in ``check-clocks-3``). The core skew fell from 107.0 to 87.3 ps, still over
80, and the core insertion rose from 439.4 to 468.2 ps, since the smaller clusters add
leaf buffers and the balance aims at the latest group.

The second whole sign-off run
-----------------------------

``signoff-2`` is ``signoff run signoff/pie.toml --record`` on ``route-5`` and ``gds-4``, at
8 cores, beside the own checks. It took 88 minutes and ended with ``SIGNOFF FAIL``: 22
checks passed, clocks was OPEN (its only miss is on the pending list), and power, ir,
parasitics, slack, electrical and record failed:

.. code-block:: text

   parasitics  1012 of 117,479 nets with no or partial parasitics, at SS, TT and FF
   power, ir   the run stopped: the parasitics do not fit the layout (inport_reg_addr[1])
   slack       setup/func/SS   -45.5 ps, 112 endpoints, TNS -1.633 ns
               hold/func       -5.7 ps SS (4), -6.3 ps TT (31), -20.5 ps FF (922)
               hold/scan       -96.1 ps SS, -85.2 ps TT, -78.5 ps FF, scan_in[4] to a bank 6 SI
               output_hold/scan  -4.2 ps TT, -14.8 ps FF, scan_out[13]
   electrical  slew            41 pins at SS, 12 at TT, 19 at FF over 320 ps, worst 373.9 ps
               pending row     port_buffers now passes, so its pending row had to go
   clocks      slew at TT      111.6 ps against 60 on 97 pins (163 in signoff-1), pending
   record      16 figures written to runs/signoff.csv; the pending row had to go

The new failures come from one fault of this pass. The input port buffers took their
names from the ports, brackets and all (``inport_tap2_desc[3]``), and the parasitics
written for the block do not match such names when they are read back: the 520 port nets
and the 520 buffered nets went without parasitics (sign-off counted 1,012 nets with no or
partial parasitics). The same happened in the flow's own
readers (``final-4``, ``check-clocks-4`` and ``check-gray-4`` each logged the mismatch),
so their figures leave those nets out; none of their worst paths runs through them. The
scan-input hold, which ``scan-hold-1`` had repaired to +3.5 ps on the placement estimate,
reads -96.1 ps here, on nets whose parasitics were dropped; whether the repair holds with
them is not known until the next run. The flow now names these buffers without brackets
(``inport_tap2_desc_3_``); this has not been run yet.

What this pass closed: the input port buffers (port_buffers passes), the tie-cell slews,
the tap insertion (278.2 ps against 300 with the SRAM pins counted) and the record (the
first run written to runs/signoff.csv, by sign-off itself). The recorded figures are those of
this run, including a hold slack of -96.1 ps read without the port nets' parasitics; the
next run will move them, and the record check will then ask for a new ``--record``. The
smaller leaf clusters did not cure the clock-pin slew at TT: the leaves that break it now
span at most 9 x 10 um with 12 to 36 loads on a BUFx16f, and the cause is not found yet.
Setup and the functional hold moved by 12.8 and 4.1 ps, and neither is met.

The ECO stage run to its end
----------------------------

``eco-2`` is ``make eco`` on ``route-5``, started when the own checks were done and run
beside the last 55 minutes of ``signoff-2``, at 8 threads with the highest kill priority.
It ran to its end in 78 minutes, with a peak of 29.1 GB:

.. code-block:: text

   step                        setup SS   hold SS   hold FF   slew pins (SS)
   route-5, extracted           -45.5      -5.7      -20.5        41
   repair, before its route     -2.0       --        0.0          --
   after its route              -40.5      +2.0      -5.0          4

The repair inserted 6 buffers for slew, resized 97 cells for setup and placed 1,079 hold
buffers; 2,548 nets were routed again. Pin access took 12.5 minutes and the detailed route
33.6 minutes (its first iteration 10.5 minutes, up to 27.7 GB), ending with no router
violation. The four slew pins left are 0.35 ps over. The setup figure after the route is
on ``tap_slice[1].u_release.due_held[2]``, the path that the repair had brought to -2.0 ps
with the nets it changed still unrouted. Read after the route, it starts at
``tap_slice[1].u_release.advanced``, clocked at 431.3 ps with the late derate, and ends on
a flop clocked at 347.0 ps with the early one (reconvergence credit 17.6 ps); its 812 ps of
data path are SLVT gates whose loads are at most 6.8 fF. So the 38 ps between the two
readings are not plainly in the new wires of the data path, and where they come from is
not found yet; the repair's own reading of this path was not saved. The figures come from the
platform's extraction rules, on the same readers as ``final-4``, which missed the port
buffers' nets (see ``signoff-2``).

``eco-1`` had ended for memory at 28.7 GB beside a sign-off run and the own checks; this
time the sign-off run was in its last checks and the own checks had finished. From commit
2764bdf on, the fill reads the ECO's database, so ``make`` runs the stage. That flow has
not been through sign-off yet.

The fifth pass: margins, clock gates and SRAM clock buffers
-----------------------------------------------------------

This pass rebuilt the block from the repair after the tree (the tree and restitch of
``cts-8`` stand), on commits 779c91a to 7b10b4c, at 8 threads. Its changes, each from a
figure of ``signoff-2`` or ``eco-2``:

- repair_timing reads its margins in the Liberty's time unit, ps. The margins written so
  far (0.020 and 0.005) kept 0.02 and 0.005 ps, that is none, which the repair logs show
  (scan-hold-1 ended at +0.025 ps on a margin meant to be 20 ps). The margins are now
  20 ps for setup at the repair and the global route, 10 ps for hold at the repair,
  20 ps for hold in shift and 5 ps for hold in the ECO.
- Four clock gates of ``route-5`` drove 2.6 to 8.6 um of wire from an ICGx1 to their root
  buffer; the one in bank 6 gave 126 ps of slew and 80 ps of delay at SS, so that its
  registers were clocked about 100 ps after the mean, which is where scan_in[4] missed
  hold by 96.1 ps in ``signoff-2``. The repair now moves every gate more than 2 um from its
  single root buffer onto it (11 gates) and legalises them with its own placement. On
  ``grt-10`` every gate is within 0.7 um of its root.
- The clock-pin slew at TT was the SRAM clock pins: each takes 25 fF, and the tree hung
  them on the leaf nets of their units (R9). Tap 2's leaf 23 carried both SRAM write clocks
  and twenty registers (67 fF), and its far register read 111.6 ps at TT in ``signoff-2``; bank 4's SRAM read
  92.9 ps on a leaf with eleven registers. The ECO gives each of the 26 SRAM clock pins a
  buffer of the leaf's own master, fed from the leaf buffer's input and placed beside it.
- The ECO's repair_design keeps 5% below the slew and capacitance limits (``eco-2`` left
  four pins 0.35 ps over), and the ECO no longer extracts the block again after its route,
  since the final stage does (about ten minutes).

.. code-block:: text

   run           stage                       setup SS   hold SS   hold FF   added
   cts-9         repair after the tree        -33.1      +10.0     +10.0     520 port buffers, 806 ties,
                 (placement estimate)                                         10,357 hold buffers (5,369 in cts-8)
   scan-hold-2   hold in shift, 20 ps         --         -44.0 to +20.0 (SS), -27.4 to +19.1 (FF); 4,771 buffers
   grt-10        global route and repair      -50.9      -0.7      -9.1      overflow 0
   route-6       detailed route               --         --        --        0 router violations, 1,279,924 um,
                                                                              1,536,579 vias, 92 minutes, 24.0 GB
   route-6, extracted in the ECO              -40.3      +6.5      -9.4      52 slew pins

``eco-3`` is the ECO stage on ``route-6`` (commit 7b10b4c). Its repair gave each of the 26
SRAM clock pins its own buffer, inserted 22 buffers on 17 slew nets, brought setup from
-37.7 ps to -6.7 ps at SS (before its route, with the changed nets unrouted) and placed 84
hold buffers; 666 nets were to be routed again. The first detailed route stopped on
DRT-1231 (no access point at ``bank_slice[7].u_bank.sweep_reach[23]_reg/SE``) 20 minutes
in, as in ``eco-2``; the stage removed that net's wire and ran the router again, which took
the markers from 2,663 to 874, 827 and 742, and then held 742 unchanged through iteration
64 (355 shorts, 288 end-of-line keep-outs, 50 metal spacings, 34 end-of-line spacings, 9
cut spacings, 6 cut shorts, all over the block). The stage then failed, as written, and
kept its database as ``pie_eco_failed.odb``; 74 minutes, 29.2 GB.

The stage now clears the wires of every signal net that the router's report names and
routes again, at most twice (commit 0553f53). ``eco-3-resume`` runs that clean-up on the
failed database (``PIE_ECO_RESUME=1``): 501 nets lost their wires, and the router's first
two iterations read 3,605 and about 1,040 markers.

The clean-up's router ran its pin access and all its iterations again (31 minutes for the
route, 44 for the resumed run, 25.6 GB) and ended with no marker: 3,605, about 1,040, 7
and 0. The clean ECO database was written at 15:30. The fill (``route-6-fill``), the GDS
(``gds-5``: 170 cells, no errors) and the extracted final report (``final-5``) then ran by
hand, with the stages' own commands, because the tree-stage change below had been
committed a minute before and make would have started again from the tree (it did, and
was stopped before the tree stage wrote anything):

.. code-block:: text

   run        setup SS          TNS SS       hold SS   hold FF                 slew pins SS
   final-4    -45.5             -1,632.5     -5.7      -20.5                   41, worst 373.9 ps
   final-5    -48.6             -1,179.8     +6.4      -7.6 (bank 8 SRAM       16, worst 339.5 ps
              (tap 1 due_held)                          wd_in[102])             (A2 pins of one
                                                                                group, _1150xx_)

The ECO's repair again read far better before its route (-6.7 ps) than the extraction
after it (-48.6 ps), on the same endpoint as in ``eco-2``, ``tap_slice[1].u_release.due_held[2]``;
the cause is still not found. The sixteen slew pins are new: they were not among the 17
nets that the ECO's repair_design buffered, so they come from the clean-up's new wires
or from nets that the repair changed; not yet traced. Hold at SS is met for the first
time on the extracted block; at FF one SRAM write-data pin misses by 7.6 ps.

The own clock check on ``route-6`` before the ECO (``check-clocks-5``, 4 threads) read the
core tree's skew as 78.9 ps at SS (87.3 in ``check-clocks-4``) and 54.1 ps at FF, both within
80 ps, with insertion from 384.2 to 463.1 ps at SS, still 113 ps over 350; the tap trees
stay within 290.3 ps and 37.6 ps. On the final database
(4 threads each): ``check-clocks-6`` FAIL on the core insertion alone (384.2 to 463.1 ps at SS,
skew 78.9 ps at SS and 54.2 ps at FF, SRAM pins counted; taps at most 287.3 ps and 35.7
ps); ``check-gray-5`` PASS (spread at most 120.1 ps, bit delay at most 278.2 ps against
888 ps); ``ir-route-5`` PASS (2.66% on VDD, 2.10% on VSS against 3%); ``check-outline-5``
PASS (SLVT 7.28% of the standard cells, starting utilization 52.17%). The scan shift
simulation, the reset simulation, the floorplan rules and the hand-off views were not run
on this build. The core skew now meets its limit on the own check, so its pending row is
gone; the insertion row stays.

No whole sign-off run was made on this database in this session: it was ready at 15:41,
and a whole run takes about 88 minutes. So the parasitics, power and IR runs that the
port buffers' names stopped in ``signoff-2``, the SRAM clock buffers' effect on the TT
clock-pin slew and the shift-mode hold at the scan inputs are all still to be read by
sign-off; the figures in signoff/pending stay those of ``signoff-2``, with this pass's own
figures beside them.

The core tree's balance target: a trial
---------------------------------------

The balance of ``cts-8`` aimed every core group at the latest one, 441.1 ps at SS, and that
latest group was the registers behind bank 6's stray clock gate (sub_queue 0, slot 2),
already 8.6 um from its root buffer at the tree stage. So one gate set the insertion of the
whole core tree, and with it the length of the delay chains that carry most of the setup
loss (5% derate on each).

``tree-gates-1`` is a trial of the tree stage in a separate checkout and build folder
(commit 7b10b4c with one change to the tree stage, 4 threads, the placement of
``place-n10-6``): after the gate trees are legalised, every gate more than 2 um from its
single root buffer goes onto it and is legalised again (11 gates), before the macro pins
are hung and the tree is balanced. Its restitch and repair ran after it in the same folder:

.. code-block:: text

                                      cts-8 / cts-9     tree-gates-1
   core balance target, SS / FF       441.1 / 313.7     414.4 / 308.5 ps
   delay buffers for balance          2,648             1,906
   SI hold below 0 after restitch     13 SS, 446 FF     7 SS, 236 FF
   repair: setup at SS                -33.1 ps          -21.7 ps
   repair: hold buffers (10 ps)       10,357            9,583

The latest group is now bank 6's sub_queue 1, slot 1. Its gates hang on
``clkgate_feed_12``, a BUFx24 that drives 15 pins (six gates, the descriptor gate and
eight delay chains), fed from the level-2 net ``clkbuf_2_2_1_core_clk`` (9 loads, 61 fF,
75 ps to the feed's output at SS in ``signoff-2``). That net, and the trunk from the core
clock's port buffer to the tree's root (``clkbuf_0_core_clk`` switches 68 ps after the port
buffer at SS, with 109 ps of slew at its input at TT), are the next places to take
insertion from; 414.4 ps is still 64 ps over the limit of 350. The tree-stage change is
committed (fd5cbc5); it has not been through routing.

The third whole sign-off run
----------------------------

``signoff-3`` ran ``signoff run signoff/pie.toml --record -j 8`` on the database of
``final-5`` (commit 7ed6567, the locked limits copied in), 107 minutes. It ended with
SIGNOFF FAIL: 22 checks passed, and power, IR and parasitics failed only because their
pending rows no longer failed, so those rows are gone. The bracket-free port buffer names
let the parasitics match every net, and power and IR ran for the first time on a routed
build:

.. code-block:: text

   power at TT, workload activity      189.31 mW (estimate)
   IR drop, bump model                 1.80% VDD, 1.37% VSS
   setup, func SS                      -48.6 ps, 56 endpoints, TNS -1.18 ns
   hold, func FF                       -7.6 ps, 10 endpoints (SS and TT met)
   hold, scan SS / TT / FF             -57.2 / -50.2 / -50.5 ps, 7 / 7 / 17 endpoints
   output hold, scan                   met (was -14.8 ps at FF in signoff-2)
   clock-pin slew at TT                92.2 ps on 56 of 27,555 pins (111.6 ps on 97)
   slew over 320 ps, SS / TT / FF      10 / 9 / 16 pins, worst 339.5 ps

The setup and func hold figures equal the flow's own extraction of ``final-5`` to the
tenth of a ps. The scan hold misses are scan_in[2] and scan_in[5] into bank SI pins, and
their paths have no hold buffer at all, although the shift-hold stage had read +20.0 ps
on them. The cause is the order of the stage scripts. The port budgets count from the
register nearest the mean clock arrival, which the constraints pick when they are read,
and every stage read them before its parasitics. On the shift-hold database of ``cts-9``
the same repair reads +20.0 ps in the old order and -26.1 ps with the estimate first,
with a different reference register (``bank_slice[3].u_bank.fifo_count[0]`` against
``sweep_time[19]``). Every stage now reads the constraints after its parasitics
(commit 4e746bd).

The 56 failing setup endpoints all lie in the release units, and ``flow/setup_causes.py``
(now run by the final stage on its failing paths) sorts them by cause on ``final-5``. Every
one is launched by the shared release time's ``base_pair`` registers, whose clock arrives
at 434.4 ps behind 128.7 ps of balance chain, and captured between 350 and 382 ps. In 47
the clock skew after the reconvergence credit (20 to 66 ps) alone is more than the miss,
and in the other 9 (tap 3) the data path of 830 to 850 ps is the larger term:

.. code-block:: text

     slack  launch capture  crpr   skew    data cells  endpoint
     -48.6   434.4   351.4  17.8   65.2   826.5    21  tap_slice[1].u_release.due_held[2]
     -40.3   434.4   373.5  32.1   28.8   849.0    23  tap_slice[3].u_release.request_held
     -24.0   434.4   368.6  17.8   48.0   813.5    23  tap_slice[0].u_release.request_held

So the tree is the larger cause, and the logic of the release compare leaves about 40 ps
of the period for the clock once the uncertainty and setup time are taken.

The sixth pass: one depth for every register
--------------------------------------------

We read the core tree's arrivals per leaf group on the placed database before the
balance, and its structure was the cause of both the insertion and the padding. A gated
register sat below a feed buffer, the gate (ICGx1), the gate's root buffer and a leaf
buffer, while a free register sat below one leaf buffer, so the gated groups came last
and the balance padded every other group up to them. About 20,700 of the core's 25,400
registers are behind one of 187 gates (entry, slot, descriptor, record and counter
gates of about 114 registers each).

The tree stage now gives every register a leaf driver of at most 20 registers, grouped
by halving the gate's registers along the longer side of their box. A gated register's
leaf driver is a clone of its gate (ICGx4 in SLVT, with the gate's ENA and SE nets), and
a free register's is a BUFx16f. The tree builder sees only the clones' clock pins
(``-clk_nets`` with the clock pins' nets, so it builds nothing below a clone), and after
the tree each free leaf buffer joins the leaf net of the nearest clone of its own clock.
The SRAM clock pins get their own buffers here, beside the nearest register's leaf
buffer of their own slice, instead of in the ECO, so that the ECO changes no clock net.
The core trunk from the west-edge pin to the root (139 um, 56 ps at SS on the
estimate) gets a non-default rule of five times the minimum width.

Each trial ran the tree stage of the day's script on the placed database of
``place-n10-6`` at 4 to 6 threads, in a folder of its own, with a per-pin dump of the
arrivals at SS and FF before the balance:

.. code-block:: text

   trial            leaf drivers                       core groups before balance, SS   balance target SS / FF
   cts-9            one gate, feed, root, leaves       --                               441.1 / 313.7 ps
   tree-gates-1     as cts-9, gates on their roots     --                               414.4 / 308.5 ps
   tree-clones-0    clones raised onto leaf nets       free 290-482, gated 284-517      449.8 / 343.2 ps
   tree-clones-0b   a clone for each leaf and gate     (9,802 clones, stopped)          --
   tree-clones-1    clones and free leaf buffers,      free 259-349, gated 267-363      360.6 / 268.9 ps
                    leaf buffers of 20 sinks
   tree-clones-2    as 1, leaf buffers of 10 sinks     free 277-340, gated 288-352      349.7 / 254.8 ps
   tree-clones-3    as 1, leaf buffers of 6 sinks      --                               369.2 / 279.3 ps

In ``tree-clones-0`` each clone hung one level up, on the net above its builder leaf
buffer, and one BUFx16f there drove 51 clock pins over 27 x 47 um: 206 ps from its input
to the gates at SS. ``tree-clones-0b`` handed all registers to the builder and cloned a
gate for each leaf's share of it, which gave 9,802 clones, because a bank's slot
registers are placed bit by bit across the slots. In ``tree-clones-1`` the latest groups
were tap 3's release entries and the counter gate, whose arrival broke down as follows:

.. code-block:: text

   clkport_core_clk/A      9.0 ps    port buffer, 139 um of trunk to the root
   clkbuf_0_core_clk/A    65.4
   clkbuf_1_0_0/A        108.2       two tree levels
   clkbuf_3_0_0/A        161.8
   clkbuf_leaf_64/A      241.8       level 3 net over 85 x 69 um
   gate_clone5/CLK       311.5       leaf net of 29 clones
   register CLK          361.2       clone, 19 registers over 15 x 33 um

So the leaf buffers now take 10 sinks (``tree-clones-2``), which took the latest group
to 351.8 ps; at 6 sinks the tree got a level deeper (``tree-clones-3``).

The delay chains of the balance are 2,282 buffers in ``tree-clones-2`` against 1,906 in
``tree-gates-1``, since there are 1,569 groups against about 500; each chain is one or
two buffers, so the derate acts on less of each path. The trunk's wide rule does not show
in the placement estimate. The committed tree stage (5a4a84e) is ``tree-clones-2`` with
the wide trunk, and it is the tree of this pass's build (``cts-10``).

The sixth pass's build ran under ``make`` from the tree stage on, at 8 threads (commit
4e746bd and the final stage of c1b9571). The tree and its repair (``cts-10``) placed 907
clones and 237 free leaf buffers, balanced the core at 348.9 ps at SS and 254.8 ps at FF on
the placement estimate with 2,507 delay buffers, and needed 7,427 hold buffers at the
repair against 10,357 in ``cts-9``. The shift-hold repair, with the constraints now read
after the estimate, started from -132.2 ps at SS and placed 4,945 buffers
(``scan-hold-3``). Global route and detailed route compare with the fifth pass as follows:

.. code-block:: text

                                    fifth pass             sixth pass
   repair, setup at SS (estimate)   -33.1 ps (cts-9)       -21.5 ps (cts-10)
   hold buffers, repair / shift     10,357 / 4,771         7,427 / 4,945
   global route, setup at SS        -50.9 ps (grt-10)      -32.9 ps (grt-11)
   global route, hold SS / FF       -0.7 / -9.1 ps         +18.9 / -8.0 ps
   detailed route, markers          0 (route-6)            0 (route-7)
   extracted setup at SS            -40.3 ps               -27.7 ps
   extracted hold SS / FF           +6.5 / -9.4 ps         +16.1 / -7.8 ps
   slew pins before the ECO         52                     110

The worst setup paths at global route are still the release compare, now with the
launch and capture clocks 6.6 ps apart on the global-route estimate (322.7 and 316.1 ps,
u_release_time.base_pair[44] to tap_slice[0].u_release.request_held), so the miss left is
the data path of 832 ps and the 5% derate on the clock paths below their common point.
The slew pins are headed by the same group as in ``final-5``: the A2 pins of 49 AO21 cells
on one placement buffer's net, 369 ps at SS before the ECO. So that net is not an effect
of the ECO's reroute, as ``final-5`` suggested, and it is not traced yet.

The ECO's repair (``eco-4``) read setup +0.1 ps at SS before its route, with 55 cells
resized, 29 buffers on 23 slew nets and 133 hold buffers (+5.1 ps), and routed 569 nets
again.
