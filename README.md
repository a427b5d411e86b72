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

The picture is the routed and filled database of the sixth pass (`route-7` with the ECO
of `eco-4`, RTL of bfdfaba): the four tap regions with their facing buffer SRAMs on the
west, the ten bank SRAMs in two rows in the centre, the stream pins on the east. The
clock cells of the same database are in [runs/clock_tree.png](runs/clock_tree.png) (tree
buffers red, gate clones blue, leaf buffers green, balance and root delay buffers
orange).

The design is not signed off. The last whole sign-off run (`signoff-4`, on `final-6`,
the sixth pass) ended with SIGNOFF OPEN: 26 checks passed, and slack, clocks and
electrical failed only on rows of [signoff/pending](signoff/pending), each with its
figure and cause. It read setup at SS at -27.1 ps (43 release-unit and record-builder
endpoints), hold at FF at -4.7 ps (one SRAM write-data pin), shift hold at the scan
inputs at -41.6 ps, 29 slew pins on two placement buffers' nets and two scan output
buffers, and clock-pin slew at TT up to 136.1 ps on scattered bank 6 clone groups.
Power at TT was 190.69 mW and IR passed. The own clock check put the core insertion at
307.0 to 364.3 ps at SS (`check-clocks-8`), 14.3 ps over its limit.

The seventh pass answered those readings in the flow (commits 370cb66 and 53207ca): leaf
groups of at most 30 um, free leaf buffers placed by distance and load, crowded core tree
nets split, gate clones of ICGx5, scan inputs repaired 60 ps beyond their budget, and an
ECO that splits the nets that its repair leaves over the slew limit and repairs a second
time on its own route, each round in a session of its own. Its second build was routed
(`route-9`, setup -19.3 ps at SS on a release-unit flag in the ECO's extraction) and its
ECO was stopped, with its build folder, when the machine was shut down (`eco-6`).

The eighth pass changed the release unit's compares (commit bd75ea9, a change after
freeze with global route `grt-13` as its reason; see RTL freeze): each compare against the
release base plus a tap's offset is formed without the sum, and Yosys proves the module
equivalent to the frozen one in CI. Setup at SS then met at the tree stage and at global
route (+20.1 ps, `grt-14`) where the frozen RTL read -32.4 ps.

The release build (the ninth pass) started from a clean checkout of commit 587bc1c with
an empty build folder, at 14 threads a stage: synthesis to global route repeated the
eighth pass's trial figure for figure in 65 minutes, detailed routing took 102 minutes
with no router violation (`route-10`), and the ECO's extraction of it read setup -29.2
ps at SS on a record builder register, hold -6.3 ps at FF and 131 slew pins. The ECO's
first round repaired that on its own view (+25.3 ps), but its detailed route kept 1,307
markers through sixty iterations, a fault not yet traced, and the run was stopped in its
clean-up pass (`eco-7`). No sign-off run has read the eighth pass, and release 1.0 is
not made: the release build goes on from the routed database once the ECO's route is
mended.
The runs are in [runs/README.rst](runs/README.rst) and [runs/routing.rst](runs/routing.rst).

## Targets and results

Each figure names the run that made it; the runs are listed in [runs/README.rst](runs/README.rst).
Figures that rest on the SRAMs' typical-only timing views are estimates, and so is every
timing figure here, since the SRAMs have no other views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Offered load joined | 2.656 G descriptors/s | 2.6565 G/s (workload run) | `bench-7` |
| Release to stream latency | at most 10 core cycles | 10 cycles (latency run) | `bench-7` |
| Late or dropped descriptors at full load | none | none (workload run) | `bench-7` |
| Coverage over all runs | 90% of lines and branches | 100% and 99.6% | `bench-7` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | `bench-8` |
| Core setup WNS at placement, SS, 5% OCV, ideal clocks (estimate) | no worse than -44 ps | +2.5 ps (eighth pass; +1.9 ps on the frozen RTL, `place-n10-6`) | `place-n10-9` |
| Core setup, extracted, SS (estimate) | met | -27.1 ps, TNS -394 ps, 43 endpoints (sign-off, equal to the flow's extraction of the sixth pass); -48.6 ps in the fifth | `signoff-4` on `final-6`; `signoff-3` |
| Hold, extracted, func (estimate) | met | met at SS and TT, -4.7 ps at FF (1 endpoint, bank 8 SRAM wd_in[102]) | `signoff-4` |
| Hold, extracted, scan (estimate) | met | -41.6 ps at SS, -37.4 ps at TT, -38.3 ps at FF, scan inputs to their chains' first flops | `signoff-4` |
| Core clock insertion at SS | at most 350 ps | 364.3 ps (mean 339.2 ps), 463.1 ps in the fifth pass | `check-clocks-8` on `final-6` |
| Core clock skew | at most 80 ps | 57.3 ps at SS, 63.8 ps at FF | `check-clocks-8` |
| Tap clock insertion and skew at SS | at most 300 ps and 80 ps | at most 299.9 ps, at most 20.1 ps | `check-clocks-8` |
| Gray bus spread and bit delay | at most 400 ps, one launching period | 119.6 ps, 291.3 ps against 888 ps | `check-gray-6` |
| Outline | 1.3:1 | 1.300 (core 277.99 x 213.84 um) | `place-n10-3` |
| Starting utilization | 52% | 52.17% | `check-outline-5` |
| SLVT share | at most 28% of cells | 7.22% after routing | `check-outline-6` |
| IR drop on the routed block (estimate) | at most 3% | 1.65% VDD, 1.39% VSS (sign-off, sixth pass); 2.35% and 1.94% (own script) | `signoff-4`; `ir-route-6` |
| Cells | 97,587 planned (synthesis at ten banks, see the specification, section Planned size) | 97,769 synthesized (eighth pass; 97,587 on the frozen RTL) | `synth-n10-4` |
| Bank count | 6 to 12 | 10, with 12-entry queues | `model-depth-1` |
| Global route overflow | none | 0 | `grt-15` |
| Router violations after detailed route | none | 0 after detailed route (`route-10`); 1,307 in the ECO's route, not finished (`eco-7`); 0 after the sixth pass's ECO (`eco-4`) | `route-10`, `eco-7` |
| Die area | 60,700 to 62,500 um2 | 61,589 um2 (282.312 x 218.160 um), 60% utilization after routing | `signoff-3` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks passed; slack, clocks and electrical fail only on rows of the pending list | `signoff-4` |
| Power at TT (estimate) | | 190.69 mW (SRAMs 147.54 mW as their views and the configuration state them) | `signoff-4` |

## RTL freeze

The RTL is frozen at commit 1fa4c5a, the last change that the clock-tree runs called for
(each bank's slot hits decoded ahead of the crossbar register). From there on an RTL
change needs a reason from a report, a review finding or a failing test, written in its
commit message. The second review's findings R12 to R15 changed the RTL at commits aa0e3fa
and bfdfaba under that rule, and bfdfaba is the RTL of every run from `place-n10-5` to
the seventh pass. Commit a20681b changed the release unit under the same rule, with the
sign-off run `signoff-4` as its reason (setup at SS failed by 27.1 ps on release-unit
paths that start at the advance register): each compare against the common release time
was made for both members of its pair, and the advance register picked the results.
Yosys proved it equivalent to the frozen module and sign-off's bench checks passed, but
at placement setup fell from +1.9 ps to -66.6 ps on the paths from the tap buffers' read
data (`place-n10-7`), so commit b63153b reverted it. Commit bd75ea9 changed the release
unit again, with global route `grt-13` as its reason (setup at SS failed by 32.4 ps on 45
release-unit flags, about 500 ps of each path in the 40-bit sum of the release base and
the offset): the compares against that sum now form no sum, with the registers unchanged.
Yosys proves the module equivalent to the frozen one (`make equiv-release`, in CI), and a
trial build met setup at the tree stage and at global route (+20.1 ps at SS, `grt-14`),
where the committed RTL read -32.4 ps. See [runs/routing.rst](runs/routing.rst), section
Eighth pass.

## What is closed and what is open

Closed: the RTL of every unit at full size, the reference models, the cycle model that
sized the banks, the constraints of both modes, synthesis, the floorplan with power grid,
placement with scan stitched into 16 chains, the clock trees with their balance, restitched
chains and repair, global and detailed routing with no overflow or router violations, fill
and GDS, the bench with coverage and mutants, the scan shift simulation on the routed
netlist, the four-state reset simulation, the Gray-bus check, IR drop on the routed block,
and each own layout check seen to fail on a database with one known fault. CI runs the
sign-off's function checks on the RTL (bench, coverage, mutants), the flow through
placement, the early sign-off run on the placed database, the floorplan and outline rules
with their fault cases, the two netlist simulations, and the release unit's equivalence
proof against the frozen RTL with its bad input.

Open, each with its figure in [signoff/pending](signoff/pending): setup at SS, which the
release units' compare logic (820 to 850 ps of the 888 ps period) and the 5% derate on
the clock paths below their common point decide; hold at FF on one SRAM write-data pin
and in shift at the scan inputs; slew on the loads of two placement buffers and at two
scan outputs; the clock-pin slew at TT; and the core tree's insertion. The ECO's detailed route on the eighth pass's routed block keeps
1,307 router markers (`eco-7`), a fault not yet traced, so that pass has no final database. The last recorded sign-off run is
`signoff-4`, in [runs/signoff.csv](runs/signoff.csv), which `signoff run --record` writes.
The synthesized size, 97,587 cells, is now the planned size (see the specification,
section Planned size). Two gaps of the bench stand as listed in the runs record Bench:
bank 3's `read_phase` reset-value mutant survives and is equivalent under every legal
reset, and the release time's step assertion fires on a core reset of one edge, below the
specification's minimum.

## Building

The tools come from the machine: `signoff` (the project's sign-off, a tool the project
needs), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with the
klayout module (`$PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

    make model            # the models' own checks
    make bench            # sign-off's lock, design, bench, coverage and mutants checks on the RTL
    make place            # synthesis, floorplan and placement
    make cts              # clock trees, balance, scan chains stitched again, input buffers, tie cells,
                          # repair at SS and FF, hold repair under the scan constraints
    make grt              # global route and repair; fails on overflow
    make route            # detailed route, the ECO, then fill, the final database and DEF
    make gds              # the GDS, streamed with the platform's layer map
    make final            # extracted timing at SS and FF
    make views            # hand-off views in build/pie/views: Liberty at SS, TT and FF, LEF,
                          # netlists, SDC of both modes, SPEF, DEF and GDS
    make views-commit     # copies the LEF and the Liberty files from the build into views/
    make check-views      # the views against the routed block, report in build/pie/checks
    make integration-doc  # the tables of doc/integration.rst from the own checks' reports
    make eco              # repair on the extracted routed database and route its nets again (about 29 GB)
    make eco-trial        # the ECO's repair alone, without its route
    make scan-sim         # scan shift through all 16 chains on the scan netlist
    make reset-sim        # four-state reset simulation of the netlist (Icarus)
    make check-floorplan check-outline check-clocks check-gray check-views ir   # the project's own checks
    make check-bad-inputs # each own layout check run on a database with one known fault
    make equiv-release    # the release unit proven equivalent to the frozen RTL (Yosys), and
                          # make bad-input-equiv-release, the same proof failing on a broken copy
    make signoff          # everything from a clean checkout, every own check, and the whole sign-off run;
                          # SIGNOFF_FLAGS="--release --record" passes flags to the sign-off run
    make ci               # the test command

The stages take `PIE_THREADS` from flow/config.mk, so a run with fewer threads gives it on
make's command line (`make views PIE_THREADS=4`). Each stage appends its wall time and peak
memory to `build/pie/stage_times.csv`.

## Hand-off views

`make views` writes the hand-off views of the routed block into `build/pie/views/`, each
timing model in an openroad session of its own. The abstract (`pie.lef`) and the timing
models (`pie_slow.lib`, `pie_typical.lib`, `pie_fast.lib`) are small and are committed under
[views/](views), and each sign-off run checks that they equal the ones just built. After a
new routed database, `make views views-commit` renews them. The netlists, SPEF, DEF, GDS
and the SDC of both modes stay in the build folder. How a chip uses the block is in
[doc/integration.rst](doc/integration.rst).

The test command is `make ci`, which `.ci/run` calls: the bench with coverage and
mutants, the flow through placement, the early sign-off run on the placed database, the
floorplan and outline rules with their fault cases, the two netlist simulations, and the
release unit's equivalence proof with its bad input. Each stage reruns when the
content of its inputs changes. `build/` holds every result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): operation, sizes and margins, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings R1 to R15 and what covers each.
- [doc/integration.rst](doc/integration.rst): views, clocks, port timing, reset, scan, power, pins and limits for the chip.
