# Westport-PIE path inference engine

`pie` is the path inference engine of an InfiniBand fabric analyzer, built as one flat
ASAP7 block at 1.125 GHz (SS, 0.63 V, 100 C). Four taps each deliver one 128-bit header
descriptor per 664 MHz word clock. The engine stamps every descriptor with the time of day,
reduces it to a 32-bit signature, holds it in a per-tap elastic buffer and releases it
exactly 64 core cycles after its cable-corrected stamp. A crossbar steers each released
descriptor to one of ten join banks, each a 256-entry signature table in a single-port SRAM.
A second sighting of a signature is one more hop of the packet, and the bank emits a hop
record on a 256-bit AXI4-Stream, two records per beat. A four-phase register port on the
100 MHz management clock holds the offsets, the window, the time of day and the counters.

![Routed block](runs/route.png)

The picture is the routed and filled database of run `route-2` (commit 189593f's flow on
the RTL of 1fa4c5a): the four tap regions with their facing buffer SRAMs on the west, the
ten bank SRAMs in two rows in the centre, the stream pins on the east.

The design is not signed off. The first full pass, on the RTL before the second review's
fixes, has a global route with no overflow (`grt-6`), a detailed route with no router
violations (`route-2`) and a GDS (`gds-1`); the whole sign-off run in both modes has not
finished on it. The RTL has since changed for the second review (findings R12 to R15,
commits aa0e3fa and bfdfaba), and that RTL has been taken through placement (`place-n10-5`) only.

## Targets and results

Each figure names the run that made it; the runs are listed in [runs/README.rst](runs/README.rst).
Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Offered load joined | 2.656 G descriptors/s | 2.6565 G/s (workload run) | `bench-4` |
| Release to stream latency | at most 10 core cycles | 10 cycles (latency run) | `bench-4` |
| Late or dropped descriptors at full load | none | none (workload run) | `bench-4` |
| Coverage over all runs | 90% of lines and branches | 100% and 100% | `bench-4` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | `bench-4` |
| Core setup WNS at placement, SS, 5% OCV, ideal clocks (estimate) | no worse than -44 ps | +1.9 ps | `place-n10-5` |
| Tap setup WNS at placement (estimate) | no worse than -75 ps | +710.5 ps | `place-n10-3` |
| Core clock insertion at SS | at most 350 ps | 318.7 to 384.4 ps (trial tree, placement wires) | `cts-tree-f2` |
| Core clock skew | at most 80 ps | 65.7 ps at SS, 50.6 ps at FF (trial tree) | `cts-tree-f2` |
| Tap clock insertion and skew at SS | at most 300 ps and 80 ps | at most 223 ps, at most 51 ps | `cts-2` |
| Outline | 1.3:1 | 1.300 (core 277.99 x 213.84 um) | `place-n10-3` |
| Starting utilization | 52% | 51.85% | `place-n10-3` |
| SLVT share | at most 28% of cells | 2.7% placed, 8.6% with the clock trees | `place-n10-3`, `cts-2` |
| IR drop, own script on the placed database (estimate) | at most 3% | 2.10% VDD, 2.06% VSS | `ir-place-3` |
| Cells | about 50,000 planned | 94,013 synthesized; 97,337 after the second review | `place-n10-3`, `place-n10-4` |
| Bank count | 6 to 12 | 10, with 12-entry queues | `model-depth-1` |
| Global route overflow | none | 0 | `grt-6` |
| Setup at global route, SS (estimate) | met | -0.6 ps | `grt-6` |
| Hold at global route, SS and FF (estimate) | met | -111.1 ps and -83.9 ps, 5,889 endpoints, mostly scan SI pins of chains stitched before the tree | `grt-6` |
| Router violations after detailed route | none | 0 | `route-2` |
| Die area | | 282.312 x 218.160 um (61,589 um2), 62% utilization after routing | `route-2` |
| Extracted setup and hold, Gray-bus spread, sign-off DRC and LVS | specification's limits | not measured yet | |

## RTL freeze

The RTL is frozen at commit 1fa4c5a, the last change that the clock-tree runs called for
(each bank's slot hits decoded ahead of the crossbar register). From there on an RTL
change needs a reason from a report, a review finding or a failing test, written in its
commit message. The second review's findings R12 to R15 changed the RTL at commit aa0e3fa
under that rule.

## What is closed and what is open

Closed: the RTL of every unit at full size, the reference models, the cycle model that
sized the banks, the constraints of both modes, synthesis, the floorplan with power grid,
placement with scan stitched into 16 chains, the bench with full coverage and its mutants,
the scan shift and four-state reset simulations, IR drop on the placed database, and the
clock trees with their balance and repair. CI runs the sign-off's function checks on the
RTL (bench, coverage, mutants), the flow through placement, the early sign-off run on the
placed database, the floorplan and outline rules, and the two netlist simulations.

Open, each with its figure in [signoff/pending](signoff/pending): the whole sign-off run
in both modes on a routed database, and the RTL of aa0e3fa taken past placement; the core
tree's insertion (the new tree misses 350 ps by 34 ps at SS on a trial); hold after the
tree, which the restitched chains should shrink, and at the tap inputs. The size is about
twice the planned 50,000 cells (see [runs/bank_count.rst](runs/bank_count.rst)).

## Building

The tools come from the machine: `signoff` (the project's sign-off, a tool the project
needs), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with the
klayout module (`$PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

    make model            # the models' own checks
    make bench            # sign-off's lock, design, bench, coverage and mutants checks on the RTL
    make place            # synthesis, floorplan and placement
    make cts              # clock trees, balance, scan chains stitched again, repair at SS and FF
    make grt              # global route and repair; fails on overflow
    make route            # detailed route, then fill, the final database and DEF
    make gds              # the GDS, streamed with the platform's layer map
    make final            # extracted timing at SS and FF
    make views            # hand-off views: Liberty per corner, LEF, netlists, SDC, SPEF, GDS
    make scan-sim         # scan shift through all 16 chains on the scan netlist
    make reset-sim        # four-state reset simulation of the netlist (Icarus)
    make check-floorplan check-outline check-clocks check-gray ir   # the project's own layout checks
    make signoff          # everything from a clean checkout, every own check, and the whole sign-off run
    make ci               # the test command

The test command is `make ci`, which `.ci/run` calls: the bench with coverage and
mutants, the flow through placement, the early sign-off run on the placed database, the
floorplan and outline rules, and the two netlist simulations. Each stage reruns when the
content of its inputs changes. `build/` holds every result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): operation, sizes and margins, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings R1 to R15 and what covers each.
