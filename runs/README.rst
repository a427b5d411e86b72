Runs
====

Every run that decided something. Timing at placement is with ideal clocks, at SS with
5% derates and the specification's uncertainty, and rests in part on the SRAMs'
typical-only views, so it is an estimate. Timing after routing comes from the platform's
extraction rules and is also an estimate until sign-off's own extraction has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``model-depth-1``
     - e0c74b7
     - cycle model
     - --
     - --
     - --
     - --
     - --
     - --
     - bank_count.rst
   * - ``synth-n8-1``
     - before e0c74b7
     - synthesis, 8 banks
     - --
     - --
     - --
     - --
     - --
     - 103,454 cells
     - bank_count.rst
   * - ``synth-n10-1``
     - e0c74b7
     - synthesis, 10 banks
     - --
     - --
     - --
     - --
     - --
     - 129,730 cells
     - bank_count.rst
   * - ``synth-n10-2``
     - 7f6e516
     - synthesis, 10 banks
     - --
     - --
     - --
     - --
     - --
     - 94,163 cells, 14,906 um2
     - gating.rst
   * - ``place-n10-1``
     - 7f6e516
     - placement
     - core +1.3, taps +713.8, mgmt +5291.5
     - 0
     - not run
     - not run
     - not run
     - 59,446 um2 core
     - placement.rst
   * - ``bench-1``
     - 7f6e516, bench before cb8e67e
     - RTL bench, twelve runs
     - --
     - --
     - --
     - --
     - --
     - 8 of 12 runs passed
     - bench.rst
   * - ``bench-2``
     - cb8e67e
     - RTL bench, twelve runs
     - --
     - --
     - --
     - --
     - --
     - 10 of 12 runs passed; 2.6565 G/s, latency 10
     - bench.rst
   * - ``place-n10-2``
     - cb8e67e
     - placement (clean checkout)
     - core +4.0, taps +713.7, mgmt +5416.2
     - 0
     - not run
     - 2.46% of placement tiles over capacity
     - not run
     - 34,117 um2 cells, 57% of the core
     - placement2.rst
   * - ``bench-3``
     - 7813759
     - RTL bench, twelve runs
     - --
     - --
     - --
     - --
     - --
     - 12 of 12 runs passed; 2.6565 G/s, latency 10
     - bench.rst
   * - ``cts-dev-1``
     - 7813759
     - clock tree, LVT, stock builder
     - core -250 (clock-gate enables)
     - --
     - not reached
     - --
     - --
     - stopped in repair
     - clock_tree.rst
   * - ``bench-4``
     - 2ae8f06
     - RTL bench with coverage and mutants
     - --
     - --
     - --
     - --
     - --
     - 12 of 12 runs; 100% lines and branches; mutants 30 of 30 and 19 of 20
     - bench.rst
   * - ``place-n10-3``
     - 1fa4c5a
     - placement
     - core +14.7, taps +710.5, mgmt +5356.4
     - 0
     - not run
     - not judged
     - not run
     - 34,078 um2 cells, 57% of the core
     - clock_tree.rst
   * - ``ir-place-3``
     - dc0691e
     - own IR script on place-n10-3
     - --
     - --
     - --
     - --
     - --
     - VDD 2.10%, VSS 2.06% of 0.70 V
     - clock_tree.rst
   * - ``scan-sim-1``
     - 704cf68
     - scan shift simulation on place-n10-3
     - --
     - --
     - --
     - --
     - --
     - 16 chains, 27,826 flops, 347 crossing flops take SI: pass
     - bench.rst
   * - ``reset-sim-1``
     - 704cf68
     - four-state reset simulation on the netlist of place-n10-3
     - --
     - --
     - --
     - --
     - --
     - no unknown control output: pass
     - bench.rst
   * - ``cts-dev-2``
     - 1fa4c5a
     - clock tree, SLVT, no balance
     - --
     - --
     - --
     - --
     - --
     - core 350 to 464 ps at SS
     - clock_tree.rst
   * - ``cts-1``
     - 1fa4c5a
     - clock tree, LVT delay chains
     - --
     - --
     - RSZ-0060 at the buffer limit
     - --
     - --
     - core 464 to 597 ps at SS
     - clock_tree.rst
   * - ``cts-dev-4``
     - 1fa4c5a
     - clock tree, chains legalized each round
     - --
     - --
     - -61 on SI at FF
     - --
     - --
     - core 463 to 583 ps at SS
     - clock_tree.rst
   * - ``cts-2``
     - 1fa4c5a
     - clock tree, SLVT chains at SS and FF
     - core +0.06 after repair
     - 0
     - -59 at FF after 21,295 buffers; crashed after repair
     - --
     - --
     - core 455 to 583 ps at SS, 286 to 364 at FF
     - clock_tree.rst
   * - ``cts-3``
     - 02f97f6
     - clock tree and repair, hold margin 0
     - core +0.1, taps +663.5, mgmt +5348.7 at SS
     - 0
     - core -59.1 (SI), tap inputs -49.1 at SS, -38.1 at FF; 14,142 hold buffers
     - --
     - --
     - core tree 455 to 583 ps at SS
     - clock_tree.rst
   * - ``grt-1``
     - 02f97f6
     - global route of cts-3
     - not reached
     - --
     - --
     - still over capacity at extra iteration 9 of 100 after 11 minutes; stopped
     - --
     - --
     - routing.rst
   * - ``grt-2``
     - 02f97f6
     - global route of cts-3, three extra iterations
     - not reached
     - --
     - --
     - the router kept dropping the tree's non-default rule one net at a time; stopped
     - --
     - --
     - routing.rst
   * - ``cts-4``
     - 35f18c7
     - clock tree with no non-default rule, and repair
     - as ``cts-3``
     - 0
     - as ``cts-3``
     - --
     - --
     - core tree 455 to 583 ps at SS
     - clock_tree.rst
   * - ``grt-3``
     - 35f18c7
     - global route of cts-4
     - not reached
     - --
     - --
     - still over capacity at extra iteration 12 of 100 after 13 minutes; stopped
     - --
     - --
     - routing.rst
   * - ``grt-4``
     - 35f18c7
     - diagnostic global route of cts-4, three extra iterations
     - not judged
     - --
     - --
     - total overflow 662 (M2 165, M4 394, M5 7, M6 96), all horizontal, in 484 tiles
     - --
     - --
     - routing.rst
   * - ``grt-5``
     - 6f83621
     - diagnostic global route of cts-4, M4 and M6 adjusted by 0.10
     - not judged
     - --
     - --
     - total overflow 7 (M2 1, M4 4, M5 2)
     - --
     - --
     - routing.rst
   * - ``grt-6``
     - d725efa, stage without hold repair
     - global route
     - -0.6 at SS
     - -0.55
     - -111.1 SS, -83.9 FF
     - 0
     - --
     - --
     - routing.rst
   * - ``route-1``
     - a68f85f flow, RTL 1fa4c5a
     - detailed route, stopped at fill (DPL-0050)
     - --
     - --
     - --
     - 0
     - 0 router
     - --
     - routing.rst
   * - ``route-2``
     - a68f85f flow, RTL 1fa4c5a
     - route, fill, GDS, extraction
     - -59.8 at SS
     - -2,507
     - -129.7 SS, -94.4 FF
     - 0
     - 0 router
     - 61,589 um2 die, 62%
     - routing.rst
   * - ``bench-5``
     - aa0e3fa
     - RTL bench, 12 runs and 4 extra
     - --
     - --
     - --
     - --
     - --
     - 16 of 16 runs passed
     - bench.rst
   * - ``place-n10-4``
     - aa0e3fa
     - placement
     - core -4.7, taps +696.8, mgmt +5379.7
     - --
     - not run
     - not run
     - not run
     - 97,337 synthesized cells
     - this table
   * - ``cts-tree-f2``
     - 189593f flow, place-n10-3
     - clock tree only
     - -75.3 before repair
     - --
     - --
     - --
     - --
     - 990 delay buffers
     - clock_tree.rst
   * - ``restitch-3``
     - 189593f flow, cts-4 tree
     - chains restitched and repaired
     - +0.286
     - --
     - +0.003
     - --
     - --
     - 8,627 hold buffers
     - clock_tree.rst
   * - ``bench-6``
     - bfdfaba
     - RTL bench, 12 runs and 4 extra
     - --
     - --
     - --
     - --
     - --
     - 16 of 16 runs passed
     - bench.rst
   * - ``place-n10-5``
     - bfdfaba
     - placement (the CI path, all its checks passed)
     - core +1.9, taps +697.4, mgmt +5404.7
     - --
     - not run
     - not run
     - not run
     - 52.17% starting utilization
     - this table
   * - ``bench-7``
     - bfdfaba RTL, bench of b648c50
     - RTL bench, 12 runs and 6 extra
     - --
     - --
     - --
     - --
     - --
     - 18 of 18 runs passed, mutants 29 of 30
     - bench.rst
   * - ``cts-5``
     - 0cb1e4f, place-n10-5
     - clock trees, restitch, repair
     - -30.4 after repair
     - --
     - 8 SI misses at SS, 379 at FF before repair
     - --
     - --
     - core balanced to 427.1 SS, 300.2 FF; 5,314 hold buffers
     - clock_tree.rst
   * - ``cts-tree-g1`` to ``g9``
     - trial copies of the stage, place-n10-5
     - clock tree only
     - --
     - --
     - --
     - --
     - --
     - best 380.5 SS (g3)
     - clock_tree.rst
   * - ``grt-7``
     - 0cb1e4f, cts-5
     - global route and repair
     - -52.6 at SS
     - -1,866
     - -4.5 SS, -24.4 FF
     - 0
     - --
     - --
     - routing.rst
   * - ``route-3``
     - 0cb1e4f, grt-7
     - route, fill
     - --
     - --
     - --
     - 0
     - 0 router
     - 60% utilization
     - routing.rst
   * - ``gds-2``, ``final-2``
     - 0cb1e4f, route-3
     - GDS, extracted timing
     - -43.7 at SS
     - -1,494
     - -14.3 SS, -26.3 FF
     - --
     - --
     - 105 slew violators
     - routing.rst
   * - ``signoff-r2``
     - a68f85f flow, route-2
     - sign-off checks run one by one
     - -59.8
     - --
     - -129.7 SS
     - --
     - drc PASS, 1 routing marker
     - clocks, electrical, slack failed
     - routing.rst
   * - ``place-n10-6``
     - 0046356 flow, RTL bfdfaba, empty build folder
     - placement
     - core +1.9, taps +697.4, mgmt +5404.7
     - --
     - not run
     - not run
     - not run
     - 97,587 synthesized cells
     - routing.rst
   * - ``cts-6``
     - as place-n10-6
     - clock trees with root delays, restitch, repair
     - --
     - --
     - 8 SI misses at SS, 379 at FF before repair
     - --
     - --
     - 55 root buffers, 5,908 hold buffers
     - routing.rst
   * - ``grt-8``
     - as place-n10-6
     - global route and repair
     - -52.9 at SS
     - --
     - --
     - 0
     - --
     - --
     - routing.rst
   * - ``route-4``
     - as place-n10-6
     - route, fill
     - --
     - --
     - --
     - 0
     - 0 router
     - 60% utilization, 35,495 um2 of cells
     - routing.rst
   * - ``gds-3``, ``final-3``
     - as place-n10-6
     - GDS, extracted timing
     - -58.3 at SS
     - -2,058
     - -16.4 SS, -24.6 FF
     - --
     - --
     - 139 slew violators
     - routing.rst
   * - ``check-clocks-3`` and the other own checks
     - as place-n10-6, route-4
     - own checks on the routed block
     - --
     - --
     - --
     - --
     - --
     - clocks failed; Gray, IR, scan, reset, floorplan, outline passed
     - routing.rst
   * - ``bad-inputs-1``
     - 1c6b121
     - each own layout check on one known fault
     - --
     - --
     - --
     - --
     - --
     - all five failed as they should
     - routing.rst
   * - ``cts-7``
     - 93183e1, place-n10-6
     - clock trees and restitch only, stopped
     - --
     - --
     - --
     - --
     - --
     - tap latest pins 267.6 to 277.1 at SS
     - routing.rst
   * - ``eco-trial-1``
     - flow/eco.tcl repair steps, route-4
     - ECO repair without routing
     - -4.9 at SS
     - --
     - +3.7 SS, 0.0 FF
     - --
     - --
     - 76 slew violators
     - routing.rst
   * - ``eco-1``
     - flow/eco.tcl, route-4
     - ECO repair and detailed route, ended for memory
     - -4.9 before routing
     - --
     - +0.009 before routing
     - --
     - 2,735 router markers when ended
     - 856 hold buffers
     - routing.rst
   * - ``signoff-1``
     - 93183e1 configuration, route-4, gds-3
     - whole sign-off run, both modes
     - -58.3
     - -2,058
     - -83.2 (scan inputs)
     - --
     - drc, lvs, routing PASS
     - SIGNOFF FAIL: slack, clocks, electrical, record
     - routing.rst
   * - ``views-3``
     - 0046356 flow, route-4
     - hand-off views, one session a corner
     - --
     - --
     - --
     - --
     - --
     - Liberty, LEF, netlists, SDC, SPEF, GDS written
     - this table
   * - ``cts-8``
     - 61a1a0e, place-n10-6
     - clock trees of 20-sink leaves, restitch, port buffers, tie cells, repair
     - -33.2 at SS (placement estimate)
     - --
     - -4.7 at FF (SRAM pin)
     - --
     - --
     - 520 input buffers, 806 tie cells, 5,369 hold buffers
     - routing.rst
   * - ``scan-hold-1``
     - 61a1a0e, cts-8
     - hold repair under the scan constraints
     - --
     - --
     - shift: -41.9 to +3.5 SS, -28.2 to 0.0 FF
     - --
     - --
     - 27 hold buffers
     - routing.rst
   * - ``grt-9``
     - 61a1a0e, scan-hold-1
     - global route and repair
     - -48.3
     - --
     - -2.3 at SS
     - 0
     - --
     - --
     - routing.rst
   * - ``route-5``
     - 61a1a0e, grt-9
     - detailed route, fill
     - --
     - --
     - --
     - --
     - 0
     - 35,649 um2 cells, 60%
     - routing.rst
   * - ``final-4``
     - 61a1a0e, route-5, gds-4
     - extracted timing, GDS of 164 cells
     - -45.5
     - -1,632.5
     - -5.7 SS, -20.5 FF
     - --
     - --
     - 41 slew pins at SS
     - routing.rst
   * - ``check-clocks-4``, ``check-gray-4``, ``ir-route-4`` and the other own checks
     - 0703403, route-5
     - the project's own checks, 4 threads each
     - --
     - --
     - --
     - --
     - --
     - clocks FAIL (core 468.2 ps, skew 87.3 ps); the rest PASS
     - routing.rst
   * - ``views-4``
     - 0703403, route-5
     - hand-off views, one session a corner
     - --
     - --
     - --
     - --
     - --
     - Liberty, LEF, netlists, SDC, SPEF, GDS written
     - this table
   * - ``signoff-2``
     - 0703403 configuration, route-5, gds-4
     - whole sign-off run, both modes, recorded
     - -45.5
     - -1,633
     - -96.1 (scan inputs, nets without parasitics)
     - --
     - drc, lvs, routing PASS
     - SIGNOFF FAIL: power, ir, parasitics, slack, electrical, record; clocks OPEN
     - routing.rst
   * - ``eco-2``
     - 0703403 flow/eco.tcl, route-5
     - ECO repair and detailed route of 2,548 nets, to the end
     - -40.5 (-2.0 before its route)
     - --
     - +2.0 SS, -5.0 FF
     - --
     - 0
     - 1,085 cells added, 4 slew pins; 78 minutes, 29.1 GB
     - routing.rst
   * - ``cts-9``
     - 779c91a, tree and restitch of cts-8
     - repair after the tree with margins in ps, 11 clock gates onto their roots
     - -33.1 at SS (placement estimate)
     - --
     - +10.0 margin met
     - --
     - --
     - 520 input buffers, 806 tie cells, 10,357 hold buffers
     - routing.rst
   * - ``scan-hold-2``
     - 779c91a, cts-9
     - hold repair under the scan constraints, 20 ps margin
     - --
     - --
     - shift: -44.0 to +20.0 SS, -27.4 to +19.1 FF
     - --
     - --
     - 4,771 hold buffers
     - routing.rst
   * - ``grt-10``
     - 779c91a, scan-hold-2
     - global route and repair
     - -50.9
     - -1,722.4
     - -0.7 SS, -9.1 FF
     - 0
     - --
     - 36,367 um2 cells, 61%
     - routing.rst
   * - ``route-6``
     - 779c91a, grt-10
     - detailed route
     - -40.3 (extracted in the ECO)
     - --
     - +6.5 SS, -9.4 FF
     - --
     - 0
     - 52 slew pins; 92 minutes, 24.0 GB
     - routing.rst
   * - ``tree-gates-1``
     - 7b10b4c and one tree-stage change, place-n10-6
     - trial: tree with clock gates back on their roots, restitch, repair (separate folder)
     - -21.7 at SS (placement estimate)
     - --
     - --
     - --
     - --
     - core balance 414.4 ps SS (441.1 in cts-8), 1,906 delay buffers, 9,583 hold buffers
     - routing.rst
   * - ``eco-3``
     - 7b10b4c, route-6
     - ECO repair, 26 SRAM clock buffers, route of 666 nets: failed on 742 standing markers
     - -6.7 before its route
     - --
     - --
     - --
     - 742
     - 26 clock, 22 slew and 84 hold buffers; 74 minutes, 29.2 GB
     - routing.rst
   * - ``eco-3-resume``
     - 0553f53 flow/eco.tcl, eco-3's database
     - clean-up pass: 501 nets routed again
     - --
     - --
     - --
     - --
     - 0
     - 44 minutes, 25.6 GB
     - routing.rst
   * - ``final-5``
     - 0553f53 flow, eco-3-resume, gds-5 (by hand, see the record)
     - fill, GDS of 170 cells, extracted timing
     - -48.6
     - -1,179.8
     - +6.4 SS, -7.6 FF
     - --
     - --
     - 16 slew pins at SS
     - routing.rst
   * - ``check-clocks-5`` (route-6), ``check-clocks-6``, ``check-gray-5``, ``ir-route-5``, ``check-outline-5`` (final-5)
     - 0553f53
     - the project's own checks, 4 threads each
     - --
     - --
     - --
     - --
     - --
     - clocks FAIL (core insertion 463.1 ps; skew 78.9 ps within 80); gray, IR, outline PASS
     - routing.rst
   * - ``views-1``
     - c900d39, final-5
     - hand-off views, one session a corner, 4 threads
     - --
     - --
     - --
     - --
     - --
     - Liberty SS, TT, FF, LEF, netlists, SDC, SPEF, DEF, GDS; 7.5, 6.3, 6.5 minutes, 3.2 GB
     - views.rst
   * - ``check-views-1``
     - 03772c9, views-1
     - views against the block
     - --
     - --
     - --
     - --
     - --
     - PASS: models within 0.00 ps of flat timing at 805 ports, abstract equal; 16 s, 0.8 GB
     - views.rst
   * - ``bad-input-views-1``
     - 03772c9, views-1
     - views check on a spoiled fast model and pin
     - --
     - --
     - --
     - --
     - --
     - failed as it should, 1,611 faults; 17 s
     - views.rst
   * - ``check-clocks-7``
     - c806487, final-5
     - own clock check with mean insertion and SRAM pins
     - --
     - --
     - --
     - --
     - --
     - FAIL on core insertion 463.1 ps at SS, as check-clocks-6; 5.9 minutes, 4.5 GB
     - views.rst
   * - ``signoff-rebuilt-1``
     - dab13d8, views-1
     - sign-off's lock and rebuilt checks
     - --
     - --
     - --
     - --
     - --
     - rebuilt PASS, 4 of 4; lock N/A in that separate work tree
     - views.rst
   * - ``tree-clones-0``, ``-0b``, ``-1``, ``-3`` (trials)
     - c0cdbc0 flow with tree-stage changes, place-n10-6
     - tree stage with a per-group dump before the balance (separate folders, 4 to 6 threads)
     - --
     - --
     - --
     - --
     - --
     - core balance 449.8 (clones raised onto leaf nets), stopped at 9,802 clones, 360.6 (leaf buffers of 20 sinks), 369.2 ps SS (6 sinks)
     - routing.rst
   * - ``tree-clones-2`` (trial)
     - 5a4a84e tree stage, place-n10-6
     - tree stage: gate clones and free leaf buffers of 20 registers, leaf buffers of 10 sinks
     - --
     - --
     - --
     - --
     - --
     - core groups 277 to 352 ps SS before the balance, balance 349.7 SS / 254.8 FF, 2,282 delay buffers
     - routing.rst
   * - ``signoff-3``
     - 7ed6567, final-5
     - whole sign-off run in both modes, with --record, 8 jobs, 107 minutes
     - -48.6 SS
     - -1,180
     - -7.6 FF func; -57.2 SS, -50.5 FF scan
     - --
     - drc PASS
     - power 189.31 mW TT, IR 1.80% VDD / 1.37% VSS; 22 checks passed; slack failed; clocks and electrical open
     - routing.rst
   * - ``cts-10``
     - 4e746bd, place-n10-6
     - tree (gate clones and free leaf buffers), restitch, repair
     - -21.5 SS (placement estimate)
     - --
     - +10.0 (repair margin)
     - --
     - --
     - 907 clones, 237 free leaf buffers, core balance 348.9 SS / 254.8 FF, 2,507 balance and 53 root delay buffers, SI hold below 0 after restitch 2 SS / 35 FF, 7,427 hold buffers
     - routing.rst
   * - ``scan-hold-3``
     - 4e746bd, cts-10
     - shift-mode hold repair, constraints read after the estimate
     - --
     - --
     - -132.2 to +26.4 SS, -62.9 to +18.8 FF
     - --
     - --
     - 4,945 hold buffers
     - routing.rst
   * - ``grt-11``
     - 4e746bd, cts-10
     - global route and repair
     - -32.9 SS
     - -946
     - +18.9 SS, -8.0 FF
     - 0
     - --
     - worst setup at tap_slice[0].u_release.request_held; 27 minutes
     - routing.rst
   * - ``route-7``
     - 4e746bd, grt-11
     - detailed route
     - -27.7 SS (extracted in the ECO)
     - --
     - +16.1 SS, -7.8 FF
     - --
     - 0
     - 1,287,317 um, 1,531,291 vias, 110 slew pins; 92 minutes, 24.5 GB
     - routing.rst
   * - ``eco-4``
     - 4e746bd, route-7
     - ECO repair and route of 569 nets, no clock net changed
     - +0.1 before its route
     - --
     - +5.1 SS before its route
     - --
     - 0
     - 29 slew buffers, 133 hold buffers, 52 cells resized (162 added in all); 58 minutes, 31.7 GB
     - routing.rst
   * - ``final-6``
     - c1b9571 final stage, eco-4 (fill 1 minute, GDS of 167 cells with 0 errors)
     - fill, GDS, extracted timing
     - -27.1 SS
     - -394.4
     - +17.6 SS, -4.7 FF
     - --
     - --
     - 43 failing endpoints, all release units; 31 slew pins (29 on one net); 122,871 standard cells
     - routing.rst
   * - ``check-clocks-8``, ``check-gray-6``, ``check-outline-6`` (final-6)
     - c1b9571
     - the project's own checks, 4 threads each
     - --
     - --
     - --
     - --
     - --
     - clocks FAIL: core insertion 364.3 ps at SS (mean 339.2), skew 57.3 SS / 63.8 FF; gray PASS (spread 119.6 ps, delay 291.3 ps); outline PASS (SLVT 7.22%)
     - routing.rst
   * - ``ir-route-6``, ``scan-sim-route-2`` (final-6); ``ci-dry-6``
     - c1b9571 and the ICGx4 model; ce2c5cf for the CI run
     - own IR check, scan shift simulation on the routed netlist; .ci/run in a clean clone with an empty HOME
     - --
     - --
     - --
     - --
     - --
     - IR PASS (2.35% VDD, 1.94% VSS); scan shift PASS (16 chains, 27,555 flops, 347 crossing flops take SI); CI PASS in 57 minutes beside the detailed route
     - routing.rst
   * - ``views-2``, ``check-views-2`` (final-6)
     - c1b9571 and later, final-6
     - hand-off views, one session a corner, 4 threads; views against the block; make views-commit
     - --
     - --
     - --
     - --
     - --
     - views written (the LEF unchanged, the three models renewed); check PASS; about 13 minutes
     - views.rst
   * - ``signoff-4``
     - 391a9bc, final-6
     - whole sign-off run in both modes, with --record, 8 jobs
     - -27.1 SS
     - -394.4
     - -4.7 FF func (1 endpoint); -41.6 SS, -37.4 TT, -38.3 FF scan (3 or 4 endpoints)
     - --
     - drc PASS
     - SIGNOFF_FIGURES
     - routing.rst
   * - ``tree-own-b``, ``-c``, ``tree-split-e``, ``-g``, ``-h``, ``-k``, ``-k2``, ``tree-express-i``, ``-j`` (trials)
     - 391a9bc flow with tree-stage changes, place-n10-6
     - tree stage with a per-group dump before the balance (separate folders, 3 threads)
     - --
     - --
     - --
     - --
     - --
     - latest core group before the balance 361.0, 357.6, 362.0, 363.6, 347.9, 347.9, 346.2, 391.3, 390.5 ps SS (tree-clones-2: 351.8); k2 is the stage's setting
     - clock_tree.rst
   * - ``cts-11``
     - 370cb66, place-n10-6 (seventh pass, first build)
     - tree (30 um groups, free leaf buffers by distance and load, crowded core nets split), restitch, repair; 28 minutes for the three stages and shift hold, 2.4 GB
     - -21.8 SS (placement estimate)
     - -290.1
     - +16.8 SS, +7.1 FF (after the repair, placement estimate)
     - --
     - --
     - 1,181 clones, 253 free leaf buffers, 60 leaf and 8 upper split buffers, core balance 346.2 SS / 256.8 FF, 2,848 balance and 53 root delay buffers, 7,604 hold buffers
     - clock_tree.rst
   * - ``scan-hold-4``
     - 370cb66, cts-11
     - shift-mode hold repair, scan inputs 60 ps beyond their budget
     - --
     - --
     - -190.8 to +18.9 SS, -121.8 to +14.2 FF
     - --
     - --
     - 4,921 hold buffers
     - routing.rst
   * - ``grt-12``
     - 370cb66, cts-11
     - global route and repair; 30 minutes, 4.6 GB
     - -32.9 SS
     - -667.9
     - +19.0 SS, -6.2 FF (bank 0 SRAM wd_in[40])
     - 0
     - --
     - worst setup at tap_slice[3].u_release.request_held, as in grt-11
     - routing.rst
   * - ``synth-n10-3``
     - a20681b
     - synthesis of the RTL with the release unit's compares made for both members of each pair; 2 minutes
     - --
     - --
     - --
     - --
     - --
     - 100,967 cells (release units 14,518 against 11,122), SLVT 5.0%
     - routing.rst
   * - ``bench-a20681b``
     - a20681b
     - sign-off's lock, design, bench, coverage and mutants checks on the changed RTL, 3 jobs
     - --
     - --
     - --
     - --
     - --
     - all passed (bench 20 of 20, coverage 3 of 3, mutants 2 of 2)
     - routing.rst
   * - ``place-n10-7``
     - a20681b, synth-n10-3 (build of its own)
     - floorplan and placement; 26 minutes
     - -66.6 SS, ideal clocks
     - -659.8
     - --
     - --
     - --
     - worst from tap 3's buffer SRAM read data to u_release.at_advanced (15 cells); the change was reverted (b63153b)
     - routing.rst
   * - ``cts-12``, ``scan-hold-5``
     - 53207ca (ICGx5 clones), place-n10-6, build folder of its own
     - tree, restitch, repair and shift-mode hold repair; 30 minutes, 2.4 GB
     - --
     - --
     - shift: -190.9 to +18.6 SS, -121.2 to +14.6 FF
     - --
     - --
     - 1,181 ICGx5 clones, 253 free leaf buffers, 61 leaf and 8 upper split buffers, core balance 344.2 SS / 256.2 FF, 2,715 balance and 53 root delay buffers, 7,341 + 4,930 hold buffers
     - clock_tree.rst
   * - ``route-8``
     - 370cb66 (first build of the seventh pass), grt-12
     - detailed route; 96 minutes
     - -43.5 SS (extracted in the ECO)
     - --
     - +13.3 SS, -11.2 FF (extracted in the ECO)
     - --
     - 0
     - 95 slew pins before the ECO; worst setup at u_record_builder.select_first[0]
     - routing.rst
   * - ``check-clocks-9``
     - 370cb66, route-8 (the ECO changes no clock net)
     - own clock check on the routed database, 4 threads, 9 minutes, 3.7 GB
     - --
     - --
     - --
     - --
     - --
     - FAIL: core insertion 357.7 ps at SS (305.6 to 357.7, mean 335.6), skew 52.1 SS / 52.6 FF; taps at most 298.5 ps, skew at most 24.5 ps
     - routing.rst
   * - ``eco-5``
     - 1eb507f ECO of two rounds in one session, route-8 (run with make -o on the routed database, from a work tree of its own)
     - ECO round 1 (repair, slow-net split, route of 523 nets), then round 2 in the same session
     - round 1 before: -43.5 SS; after round 1's route: -25.8 SS, 30 endpoints, TNS -222.2
     - --
     - round 1 before: +13.3 SS, -11.2 FF; 163 hold buffers
     - --
     - 0 after round 1
     - round 1: 34 slew buffers on 27 nets, 1 net split; round 2 stopped in its setup repair (RSZ-0074, a global route kept from round 1 that reached one of two pins), so no final database; each round now runs in a session of its own (dbad7a2), not yet run
     - routing.rst
   * - ``grt-13``
     - 53207ca flow (ICGx5 clones), cts-12
     - global route and repair; 37 minutes beside the ECO, 4.6 GB
     - -32.4 SS
     - -882.5
     - +19.1 SS, -3.2 FF (bank 0 SRAM wd_in[36])
     - 0
     - --
     - worst setup at tap_slice[3].u_release.request_held; the build folder of the next session
     - routing.rst
   * - ``eco-trial-2``
     - dbad7a2, route-8 (copied in as the first round's database)
     - the ECO's second round in a session of its own, repair only (PIE_ECO_REPAIR_ONLY=1)
     - -43.5 before, +0.1 after the repair (new nets without wires)
     - --
     - +13.3 SS, -11.2 FF before; +20.0 SS, +5.0 FF after the repair
     - --
     - --
     - the new session's path runs through extraction, constraints and the whole repair (one net split, no slew pin left); 10 minutes, 5.5 GB
     - routing.rst
   * - ``route-9``
     - 104d3bf flow (seventh pass, second build), grt-13
     - detailed route; 96 minutes
     - -19.3 SS (extracted in the ECO)
     - --
     - +17.9 SS, -4.0 FF (extracted in the ECO)
     - --
     - 0
     - 168 slew pins before the ECO; worst setup at tap_slice[2].u_release.due_advanced[2]
     - routing.rst
   * - ``eco-6``
     - 104d3bf, route-9
     - ECO round 1, stopped in its detailed route when the machine was shut down; no database kept
     - +7.6 SS after the repair (new nets without wires)
     - --
     - --
     - --
     - --
     - 197 cells resized, 116 hold buffers, 3 nets split with 14 buffers
     - routing.rst
   * - ``place-n10-8``
     - bd75ea9 (release unit without sums), build folder of its own, 4 threads
     - synthesis, floorplan and placement; 27 minutes
     - +2.5 SS, ideal clocks
     - 0
     - --
     - --
     - --
     - 97,769 cells; 40 endpoints under 10 ps (161 on the frozen RTL)
     - routing.rst
   * - ``cts-13``
     - bd75ea9, place-n10-8
     - tree, restitch, repair and shift-mode hold repair; 29 minutes
     - +20.2 SS (placement estimate)
     - 0
     - 7,590 hold buffers at the repair, 4,939 in shift
     - --
     - --
     - core balance 344.1 SS / 255.4 FF, 2,632 balance delay buffers
     - routing.rst
   * - ``grt-14``
     - bd75ea9, cts-13
     - global route and repair; 33 minutes
     - +20.1 SS
     - 0
     - +16.1 SS, -17.6 FF (bank 3 SRAM wd_in[101])
     - 0
     - --
     - worst setup at a record builder register
     - routing.rst
   * - ``synth-n10-4``, ``place-n10-9``, ``cts-14``, ``scan-hold-6``, ``grt-15`` (release build)
     - 587bc1c, clean checkout, empty build folder, 14 threads
     - synthesis to global route; 65 minutes for the eight stages, at most 4.3 GB
     - +2.5 at placement, +20.1 at global route, SS
     - 0
     - 7,590 hold buffers at the repair, 4,939 in shift; +16.1 SS, -17.6 FF at global route
     - 0
     - --
     - equal to place-n10-8, cts-13 and grt-14 figure for figure
     - routing.rst
   * - ``route-10``
     - 587bc1c, grt-15
     - detailed route; 102 minutes, 23.4 GB at 8 threads (pinned in flow/detail_route.tcl)
     - -29.2 SS (extracted in the ECO)
     - --
     - +13.6 SS, -6.3 FF (extracted in the ECO)
     - --
     - 0
     - 131 slew pins before the ECO; worst setup at u_record_builder.select_second[41]
     - routing.rst
   * - ``eco-7``
     - 587bc1c, route-10
     - ECO round 1: repair, then a detailed route that kept 1,307 markers for sixty iterations, and a clean-up pass; stopped before it ended
     - +25.3 SS after the repair (new nets without wires)
     - --
     - +5.0 FF after the repair, 150 hold buffers
     - --
     - 1,307 after the third attempt
     - 80 cells resized, 6 cloned, 57 repair_design buffers, 2 nets split; no database written
     - routing.rst
   * - ``synth-n10-5``, ``place-n10-10``, ``cts-15``, ``scan-hold-7``, ``grt-16`` (release build, tenth pass)
     - b401a8e (flow of 587bc1c), clean checkout, empty build folder, 14 threads
     - synthesis to global route; 73 minutes for the eight stages, at most 4.3 GB
     - +2.5 at placement, +20.1 at global route, SS
     - 0
     - 7,590 hold buffers at the repair, 4,939 in shift
     - 0
     - --
     - equal to the ninth pass figure for figure
     - routing.rst
   * - ``route-11``
     - b401a8e, grt-16
     - detailed route; 117.8 minutes, 23.4 GB at 8 threads (pinned in flow/detail_route.tcl)
     - -19.7 SS (extracted, final-7)
     - -193.0
     - +13.7 SS, -5.9 FF (bank 3 SRAM wd_in[101])
     - --
     - 0
     - 105 slew pins; route-10 read -29.2 ps on the same endpoint from the same global route
     - routing.rst
   * - ``eco-8``
     - 631ae17, route-11
     - ECO round 1 with the neighbourhood rip-up: repair, then a detailed route; stopped in its second attempt's third iteration when the sign-off run began
     - +25.2 SS after the repair (new nets without wires)
     - --
     - +5.0 FF after the repair, 128 hold buffers
     - --
     - DRT-1231 on out_desc[38]_reg/SE in the first attempt (as in eco-7); 35,498 and 11,210 markers after the second attempt's first two iterations
     - 86 cells resized, 4 cloned, 52 repair_design buffers, 2 nets split, 565 changed nets and 4,949 more wires removed; no database written
     - routing.rst
   * - ``final-7``
     - 5cab4c3 (PIE_ECO=no), route-11
     - fill, GDS, extracted timing at SS and FF; 9 minutes
     - -19.7 SS at u_record_builder.select_second[41], 29 endpoints, all clock skew by the flow's sort
     - -193.0
     - -5.9 FF (bank 3 SRAM wd_in[101])
     - --
     - --
     - 105 slew pins at the flow's corners
     - routing.rst
   * - ``views-5``
     - 5cab4c3, final-7
     - hand-off views, one session a corner, make -j3 views; make views-commit (commit 0ceb036, cca2a0c on main)
     - --
     - --
     - --
     - --
     - --
     - the three timing models renewed, the LEF unchanged; 6.5 minutes
     - views.rst
   * - ``check-floorplan``, ``check-outline-7``, ``check-clocks-10``, ``check-gray-7``, ``check-views-3``, ``ir-route-7``, ``scan-sim-route-3``, ``reset-sim-2`` (own checks of make signoff)
     - cca2a0c (0ceb036 in the work tree), final-7
     - the own checks that make signoff runs beside the sign-off run, 4 threads each, 38 minutes in all
     - --
     - --
     - --
     - --
     - --
     - all pass but check-clocks: core insertion 310.4 to 356.8 ps at SS (mean 333.1, skew 46.5; FF 216.2 to 268.7, skew 52.6), taps at most 293.9 ps and skew at most 29.2 ps; Gray spread 169.4 ps, bit delay 307.6 ps; views within 1.0 ps of flat timing at each corner, tap 3 input hold at FF -5.6 ps under the block's constraints; IR 1.74% VDD, 1.67% VSS; 16 chains of 27,555 flops shift over 4,628 cycles; reset simulation passes; SLVT 6.45%
     - routing.rst
   * - ``signoff-5``
     - cca2a0c (0ceb036 in the work tree), final-7
     - whole sign-off run in both modes, make signoff SIGNOFF_FLAGS=--record, 8 jobs beside the own checks; 102.7 minutes, 13.6 GB
     - -19.7 SS (29 endpoints)
     - -193.0
     - -5.9 FF func (15 endpoints); -44.7 SS, -41.9 TT, -46.1 FF scan (5, 5, 20 endpoints)
     - --
     - drc, lvs and routing PASS
     - SIGNOFF OPEN: 26 passed, open slack, clocks, electrical; 96/39/48 slew pins at SS/TT/FF; clock-pin slew 64.96 ps at TT on 18 pins; power 193.22 mW; IR 1.65% VDD, 1.84% VSS; runs/signoff.csv written
     - routing.rst
   * - ``signoff-release-1``
     - cca2a0c (0ceb036 in the work tree), final-7
     - signoff run signoff/pie.toml --release, its own output folder, 4 jobs beside signoff-5
     - as signoff-5
     - --
     - as signoff-5
     - --
     - drc PASS
     - SIGNOFF FAIL: 27 passed (record among them, against signoff-5's figures), failed slack, clocks, electrical on the same items as signoff-5; 114 minutes, 14.0 GB; at a release only the own bench counts for mutants: 90% all (survivors 0, 25, 29), 85% control (103, 105, 108), both at their bars
     - routing.rst
   * - ``eco-9``
     - 53be899, route-11
     - ECO in two sessions (scan-mode hold, then the functional repair) and a detailed route of the whole block; stopped in its route's first iteration
     - --
     - --
     - scan-mode hold +14.2 SS before any repair, 3 buffers
     - --
     - --
     - the scan-mode session left the gated registers without a clock (scan_en held at 1 holds the gates' SE), so it saw none of sign-off's scan-input misses; stopped, fixed in 216b86a
     - routing.rst
   * - ``eco-10``
     - 216b86a, route-11
     - ECO: scan-mode hold with the flops' SE held at 1, functional repair, every wire removed, detailed route of the whole block from its guides; eco_scan 5.7 min (4.7 GB), eco_func 79.2 min (29.2 GB), 14 threads
     - +30.1 SS after the repair (new nets without wires)
     - --
     - scan mode -53.7 SS / -54.1 FF before, +14.2 / +10.0 after 606 buffers; func +10.0 FF after 37 buffers
     - --
     - 0 markers after 6 iterations (50,765 after the first), 59.3 min of detailed route, no antenna violation
     - 137 cells resized, 7 cloned, 10 pin swaps, 52 repair_design buffers on 43 nets, 2 nets split; 822 cells legalized; 123,453 wires removed
     - routing.rst
   * - ``final-8``
     - 216b86a (PIE_ECO=yes), eco-10
     - fill, GDS, extracted timing at SS and FF; 8.8 minutes
     - -9.5 SS at bank_slice[6] entry_gate.gate_clone8/ENA, 16 endpoints (12 bank 6 gate clones, 4 record builder selects), all clock skew by the flow's sort
     - -97.1
     - +20.6 SS, -6.3 FF (bank 9 SRAM wd_in[7]), 2 endpoints
     - --
     - --
     - 47 slew pins, worst 338.9 ps at SS on _105663_/A2 (net11881, 59 loads of place11881)
     - routing.rst
   * - ``views-6``
     - 216b86a, final-8
     - hand-off views, one session a corner, make -j3 views; make views-commit (commit abe7046)
     - --
     - --
     - --
     - --
     - --
     - the three timing models renewed, the LEF unchanged; 7.0 minutes
     - views.rst
   * - ``scan-hold-trial-1``
     - 216b86a, cts-15 (pie_repair.odb)
     - the shift-hold stage with the SE case moved to the flops, 4 threads, nothing written
     - --
     - --
     - scan mode: -193.9 SS before; stopped at -155.3 on u_regs.reg_rdata[24]_reg/SI with RSZ-0060 after 6,350 buffers
     - --
     - --
     - the stage as built reaches +19.5 SS with 4,939 buffers; the stage is left unchanged
     - routing.rst
   * - ``check-floorplan``, ``check-outline-8``, ``check-clocks-11``, ``check-gray-8``, ``check-views-4``, ``ir-route-8``, ``scan-sim-route-4``, ``reset-sim-3`` (own checks of make signoff)
     - abe7046, final-8
     - the own checks that make signoff runs beside the sign-off run, 4 threads each, 30 minutes in all
     - --
     - --
     - --
     - --
     - --
     - all pass but check-clocks: core insertion 310.5 to 356.8 ps at SS (mean 332.8, skew 46.3; FF 215.9 to 268.8, skew 52.9), taps at most 294.4 ps and skew at most 29.1 ps; Gray spread 154.3 ps, bit delay 292.5 ps; views within 1.0 ps of flat timing, tap 3 input hold at FF +3.8 ps; IR 1.74% VDD, 1.67% VSS; 16 chains of 27,555 flops shift over 4,628 cycles; reset simulation passes
     - routing.rst
   * - ``signoff-6``
     - abe7046, final-8
     - whole sign-off run in both modes, make signoff SIGNOFF_FLAGS=--record PIE_ECO=yes, 11 jobs (the Makefile's default) beside the own checks; 89.5 minutes, 13.2 GB
     - -9.5 SS (16 endpoints)
     - -97.1
     - -6.3 FF func and scan (2 endpoints, bank 9 SRAM wd_in[7]); scan inputs met, scan hold +20.6 SS, +15.5 TT
     - --
     - drc, lvs and routing PASS
     - SIGNOFF OPEN: 26 passed, open slack, clocks, electrical; 27/19/45 slew pins at SS/TT/FF; clock-pin slew 63.39 ps at TT on 16 pins; power 193.25 mW; IR 1.64% VDD, 1.84% VSS; mutants 100% all, 90% control; runs/signoff.csv written
     - routing.rst
   * - ``eco-11`` (first start)
     - 3873a99, route-11
     - ECO as eco-10 with the repair reading a placement estimate under the extraction and a split of every net over 256 ps; stopped 18 minutes in
     - --
     - --
     - scan mode +14.2 SS / +10.0 FF after 606 buffers
     - --
     - --
     - the split's report named the port scan_out[0] (582 ps on the constraints' external load), which the script did not expect and failed on; fixed in 62c5ba9
     - routing.rst
   * - ``eco-11``
     - 62c5ba9, route-11
     - ECO: scan-mode hold, functional repair over a placement estimate, split at 256 ps, every wire removed, detailed route of the whole block; eco_scan 7.4 min (5.0 GB), eco_func 82.5 min (29.4 GB), 14 threads
     - +30.1 SS on the repair's view (253 endpoints from -18.5)
     - --
     - scan mode -53.7 SS / -54.1 FF before, +14.2 / +10.0 after 606 buffers; func -6.1 FF before, +10.0 after 6 buffers
     - --
     - 0 markers after 6 iterations (51,000 after the first), 62.1 min of detailed route, no antenna violation
     - 52 repair_design buffers on 43 nets; 122 nets split by 497 buffers; 77 resizes, 3 buffers, 1 clone, 3 pin swaps; 1,258 cells legalized; 577 cells added in all
     - routing.rst
   * - ``final-9``
     - 62c5ba9 (PIE_ECO=yes), eco-11
     - fill, GDS, extracted timing at SS and FF
     - -15.0 SS at bank_slice[4] entry_gate.gate_clone3/ENA, 5 endpoints (bank 4 and 7 entry gate clones), all clock skew by the flow's sort
     - -39.1
     - +19.3 SS, +5.6 FF (bank 0 SRAM wd_in[39])
     - --
     - --
     - 27 slew pins, worst 385.3 ps at SS on eco_split_1_113/A, all on ten nets of 1 to 9 loads that the split took
     - routing.rst
   * - ``views-7``
     - 62c5ba9, final-9
     - hand-off views, one session a corner, make -j3 views; make views-commit (commit e3ed563)
     - --
     - --
     - --
     - --
     - --
     - the three timing models renewed, the LEF unchanged; 8.3 minutes
     - views.rst
   * - ``tree-leaf-16``, ``tree-leaf-14`` (trials)
     - 62c5ba9, place of the eleventh pass
     - the tree stage with clone and leaf groups of at most 16 registers within 26 um, and 14 within 22 um (the latter with the SRAM buffers beside their pins), 2 threads; stopped in the balance
     - --
     - --
     - --
     - --
     - --
     - latest core group 367.1 and 393.5 ps at SS on the estimate, against 344.1 ps for cts-15: smaller groups ruled out by the insertion limit
     - clock_tree.rst
   * - ``tree-macro-1`` (trial)
     - 62c5ba9, place of the eleventh pass
     - the tree stage with each SRAM clock pin's buffer beside the pin, 2 threads
     - --
     - --
     - --
     - --
     - --
     - core groups balanced to 344.7 ps at SS (2,659 delay buffers); SRAM clock pins 15.3 to 17.2 ps at TT on the estimate (cts-15: up to 92.5 ps, bank 4); taken into the tree stage in commit 77cedaf
     - clock_tree.rst
   * - ``eco-trial-12`` (trial)
     - bd9be27, route-11
     - the ECO's repair alone (PIE_ECO_REPAIR_ONLY=1) with repair_design at a 20% slew margin and the split at 256 ps only for nets of more than 12 loads, 4 threads, in a folder of its own; nothing routed
     - +30.0 SS on the repair's view (232 endpoints)
     - --
     - +10.0 FF after 7 buffers
     - --
     - --
     - ran to its end without a script fault: repair_design 201 buffers on 145 nets, 4 nets split by 19 buffers, 77 resizes; 10 slew pins over 320 ps left on the repair's view; the route and its figures wait for the next build
     - routing.rst
   * - ``check-floorplan``, ``check-outline-9``, ``check-clocks-12``, ``check-gray-9``, ``check-views-5``, ``ir-route-9``, ``scan-sim-route-5``, ``reset-sim-4`` (own checks of make signoff)
     - e3ed563, final-9
     - the own checks that make signoff runs beside the sign-off run, 4 threads each, 40 minutes in all
     - --
     - --
     - --
     - --
     - --
     - all pass but check-clocks: core insertion 310.0 to 358.8 ps at SS (mean 333.5, skew 48.8; FF 216.1 to 270.5, skew 54.4), SRAM core pins at most 343.9 ps, taps at most 293.7 ps and skew at most 29.1 ps; Gray spread 191.7 ps, bit delay 323.5 ps (time of day into tap 1 and tap 0, SS); views within 1.0 ps of flat timing; IR 1.74% VDD, 1.67% VSS; 16 chains of 27,555 flops shift over 4,628 cycles; reset simulation passes
     - routing.rst
   * - ``signoff-7``
     - e3ed563, final-9
     - whole sign-off run in both modes, make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 beside the own checks; 108.8 minutes, 13.2 GB
     - -15.0 SS (5 endpoints)
     - -39.1
     - met in both modes: +19.3 SS, +14.3 TT, +5.6 FF
     - --
     - drc, lvs and routing PASS
     - SIGNOFF FAIL only because the two hold rows of the pending list covered nothing any more (removed since); open slack (setup), clocks, electrical; 27/0/0 slew pins at SS/TT/FF; clock-pin slew 65.58 ps at TT on 15 pins; power 193.32 mW; IR 1.65% VDD, 1.86% VSS; mutants 100% all, 90% control (90% and 85% by the design's own bench); runs/signoff.csv written
     - routing.rst
   * - ``ci-bench-15``
     - 8195dc5 (design.json with 15 bench runs)
     - local .ci/run in a clean work tree with an empty HOME; stopped at its first target
     - --
     - --
     - --
     - --
     - --
     - sign-off's design check failed: the design's bench holds at most 12 runs; bench, coverage and mutants passed (96.7% all, 90% control by the design's own bench); the three runs went back to the extra bench (4ec6bb6)
     - bench.rst
   * - ``scan-hold-diag-1``
     - 62c5ba9, cts-15 (pie_repair.odb)
     - one session under the scan constraints with the SE case at the flops and the stage's extra 60 ps, 4 threads, nothing written
     - --
     - --
     - scan mode -193.9 SS at u_regs.reg_rdata[24]_reg/SI (scan_in[15], management chain's first flop at 429.6 ps against the reference at 278.2 ps), then -109.3 and -99.1 ps at gated first flops
     - --
     - --
     - the cause of scan-hold-trial-1's stall: more endpoints timed, and the 5% buffer cap binds before the management chain's input is done
     - routing.rst
   * - ``signoff-slack-1``
     - 20191ba's pending list on e3ed563, final-9
     - signoff run signoff/pie.toml --only slack, its own output folder, 4 jobs; 27 minutes
     - -15.0 SS (5 endpoints)
     - -39.1
     - met in both modes (+5.6 FF)
     - --
     - --
     - slack OPEN: 35 of 36 items passed, setup/func/SS open on its pending row; SIGNOFF PARTIAL, as --only gives
     - routing.rst
   * - ``model-depth-2``
     - d9b8ee2 RTL, cycle model with the sweep lead
     - cycle model, 6 to 12 banks, depths 4 to 32, 700,000 descriptors a case, 4 processes
     - --
     - --
     - --
     - --
     - --
     - at depth 12 the sizing cases are clean at 9 to 12 banks (seeds 1 to 3); 8 banks 3 late, 7 banks 2,181, 6 banks 98,611 late and 1,422 drops; depth 8 at ten banks 188 late; a saturated bank 0.5 per cycle for 63 x 1,024 cycles, then 511 per 1,024
     - bank_count.rst
   * - ``bank-counts-1``
     - d9b8ee2, bench of the work tree
     - RTL workload run at 6 to 12 banks (model/bank_counts.sh), Verilator, 4 jobs; before and after d9b8ee2's join bank at 6 and 10
     - --
     - --
     - --
     - --
     - --
     - 8 to 12 banks none late or dropped (seeds 1 to 9); 6 banks 2,090 late, 7 banks 73 late; before at 6 banks 13,524 late and 575 dropped, at 10 clean
     - bank_count.rst
   * - ``bench-10``
     - 8bf9959 (bench) on d9b8ee2 and its parent's RTL
     - the design's twelve runs and the nine extra runs in Verilator, 4 jobs; the four new checks also on the parent's RTL
     - --
     - --
     - --
     - --
     - --
     - every new check fails on the parent and passes on d9b8ee2 at the default seed: bank rate 0.4375 to 0.5000, latency trains 11 to 9 and 10, the offset raise and the tap clock stop no longer fire an assertion; the offset raise still fired on d9b8ee2 at seeds 4, 16 and 19 (mended in 9d2e7af, seeds 1 to 30 pass); the twelve runs take 14.6 s
     - bench.rst
   * - ``bench-11``
     - 8bf9959
     - signoff run --only lock,design,bench,coverage,mutants, 4 jobs, its own output folder
     - --
     - --
     - --
     - --
     - --
     - bench_bank_rate 0.5; coverage 100% and 99.3%; mutants 29 of 30 and 18 of 20, survivor 28 new in this draw (tap 2's clear mark), 103 and 108 as before
     - bench.rst
   * - ``bench-12``
     - 01b6169 (bench)
     - the stall run on sign-off's mutated netlist of bench-11 and on the RTL, Verilator, 4 jobs, seeds 1 to 5
     - --
     - --
     - --
     - --
     - --
     - the new phase of the stall run fails with mutant 28 and passes without it; the twelve design runs about 17 s
     - bench.rst
   * - ``bench-13``
     - 01b6169
     - the make bench step of a local .ci/run (clean work tree, empty HOME)
     - --
     - --
     - --
     - --
     - --
     - mutants 30 of 30 and 18 of 20 (93.3% and 85.0% by the design's bench), survivors 103 and 108; bank counts 9 to 12 clean and 7 caught
     - bench.rst
   * - ``synth-n10-6``, ``place-n10-11``, ``cts-16``, ``scan-hold-8``, ``grt-17`` (thirteenth pass)
     - 9d2e7af, work tree, empty build folder, 14 threads
     - synthesis to global route; 48 minutes for the eight stages, at most 4.3 GB
     - +2.1 at placement, +19.1 at global route, SS
     - 0
     - +20.1 at global route; 7,425 hold buffers at the repair, 5,092 in shift
     - 0
     - --
     - 98,420 cells; 3,043 balance delay buffers, core groups 349.8 ps at SS on the estimate
     - routing.rst
   * - ``ci-16``
     - 01b6169
     - local .ci/run in a clean work tree with an empty HOME, on 7 cores beside the detailed route; 69 minutes
     - +2.1 at placement (SS)
     - --
     - --
     - --
     - --
     - every step passed: bench, coverage and mutants (bench-13), bank counts 9 to 12 and the bad input at 7, early sign-off run, floorplan and outline rules with their bad inputs, scan shift, reset simulation, the release unit's equivalence with its bad input
     - bench.rst
   * - ``route-12``
     - 9d2e7af, grt-17
     - detailed route; 78.4 minutes, 23.4 GB at 8 threads (on 8 cores beside ci-16)
     - --
     - --
     - --
     - --
     - router markers 50,563, 8,664, 6,794, 201, 20, 0
     - --
     - routing.rst
   * - ``eco-12``, ``final-10``, ``views-8``
     - 9d2e7af, route-12
     - ECO (scan session 7.4 min, functional session and whole route 61.9 min, 29.6 GB at 14 threads), fill, GDS, final report, views
     - -11.3 SS (2 endpoints, record builder select register, clock skew), +245.6 FF
     - -14.9
     - +17.7 SS, +4.9 FF
     - --
     - router markers 50,831, 8,595, 6,919, 258, 14, 0
     - ECO: 298 scan hold buffers, 203 repair buffers on 157 nets, 7 nets split (48 buffers), 52 resizes, 6 setup and 33 hold buffers
     - routing.rst
   * - ``signoff-part-1``
     - 7ad3939 (inputs of 9d2e7af), final-10, views-8
     - signoff run --only slack,clocks,electrical,power,ir,rebuilt, 10 jobs, its own output folder
     - -11.3 SS (2 endpoints)
     - -14.9
     - met in both modes
     - --
     - --
     - slack OPEN on the setup row; clocks OPEN on the clock-pin slew at TT (71.21 ps, 15 pins); electrical failed only on the pending slew row, which covered nothing (removed); power and rebuilt passed; ir not ended when recorded
     - routing.rst
   * - ``check-clocks-13``, ``check-gray-10``, ``check-views-6``, ``ir-route-10``, ``scan-sim-route-6``, ``reset-sim-5``, ``check-outline-10``
     - 7ad3939, final-10
     - own checks, 4 threads each, beside signoff-part-1
     - --
     - --
     - --
     - --
     - --
     - all pass but the core insertion: 363.4 ps at SS (skew 49.9 SS, 45.7 FF); Gray spread 168.5 ps, delay 320.9 ps; IR 2.31% and 1.91%
     - routing.rst
