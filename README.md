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

## Status

The block's layout is `final-19`, which `make gds final` built from synthesis at commit
54d04d0 in an empty build folder. The whole sign-off run `signoff-15` (commit e344464,
`make signoff SIGNOFF_FLAGS=--record`) read it with the views `views-16`, which equal the
committed ones byte for byte, and ended SIGNOFF PASS with 29 checks passed and none
pending. The project's own checks, which ran beside it, passed too, the core clock
insertion at 346.9 ps at SS against 350 (`check-clocks-21`), so `make signoff` exited 0.
Every timing figure rests on the SRAMs' typical-only views, so each is an estimate.

The picture is `final-19`: the four tap regions with their facing buffer SRAMs on the west,
the ten bank SRAMs in two rows in the centre, the stream pins on the east.
[runs/clock_tree.png](runs/clock_tree.png) shows the clock cells of the twelfth pass's tree
(tree buffers red, gate clones blue, leaf buffers green, balance and root delay buffers
orange); later trees have not been drawn.

Each join bank takes a descriptor every second cycle for as long as its queue holds one.
Its background sweep uses only idle slots and retires an entry once its age passes the
window by 256 cycles, which covers the lateness of every offset that the OFFSET field
holds. A two-bit hold state per table entry, which a flush runs out at once and three age
steps of 5,242,880 release-time cycles run out after the entry's last write, keeps every
age within the 24-bit compare and ends each flush in one cycle (see the specification,
sections Join bank and Window and age test). The hold states take 2,674 cells a bank, and
at the specification's 52% starting utilization the die is 299.160 x 231.120 um, within
the specification's die area of 68,100 to 70,200 um2.

The flow runs 14 threads a stage, the detailed route 8. The tree stage (flow/cts.tcl)
takes the core tree's single-load buffers above the leaves out, holds the tree's nets
above the leaves to M6 and M7, and sizes and balances every clock group on the estimate of
M6; the tap trees' root delay chains stop short of 255 ps (flow/clock_balance.tcl). The
global route reads the constraints before routing, so that the router keeps those nets on
the clock layers (flow/global_route.tcl). The ECO (flow/eco.tcl) works on the routed block
in three sessions. The first repairs hold under the scan constraints. The second reads
each clock group's latest pin at SS on the extraction and takes delay buffers of the
balance out of every group over its domain's insertion limit less 5 ps; it then splits
each clock leaf net with a register clock pin over 50 ps at TT, giving the driver a twin
beside the far half of its registers and, where the buffer above drove that driver alone,
a copy of that buffer for the twin (flow/clock_split.tcl); it repairs setup, hold and slew
on the extraction and routes the whole block again. The third extracts that route, splits
every signal net with a cell pin over 304 ps at either corner, routes the changed nets and
fails on any cell pin left over 320 ps. The closing ECO (flow/eco_close.tcl) swaps LVT
cells for their SLVT twins, which have the same outline and pins, on the setup paths
under 15 ps at SS and on the drivers of nets over 304 ps of slew, so that no wire changes.
Every ECO script in flow/ is a stage of this build; none stands outside it. The figures of
this build are in [runs/routing.rst](runs/routing.rst), Eighteenth pass, and
[runs/clock_tree.rst](runs/clock_tree.rst), Eighteenth pass; every run of every pass is in
[runs/README.rst](runs/README.rst).

Release 1.0 (commit cca2a0c) is an earlier build and is not signed off: see Release 1.0
below. No `--release` run has read a later build.

## Targets and results

Each figure names the run that made it; the runs are listed in [runs/README.rst](runs/README.rst).
Figures that rest on the SRAMs' typical-only timing views are estimates, and so is every
timing figure here, since the SRAMs have no other views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Offered load joined | 2.656 G descriptors/s | 2.6565 G/s (workload run, ten banks; the same at 10 to 12 banks) | `bench-11`; `bank-counts-1` |
| Release to stream latency | at most 10 core cycles | 10 cycles (latency run: a train every third cycle gives 9, in a flush too; 10 where a descriptor follows another of its bank by one cycle) | `bench-14` |
| Bank rate with the queue full | 0.5 descriptor per bank per core cycle, the lowest over every window of 16,384 cycles in 200,000 cycles of saturation and over a flush written in them | 0.5000 (lowest window 8,192 descriptors, flush 57 in 114 cycles, contention run; 0.4386 on the RTL before the hold states); the cycle model's saturated bank takes 512 ops in every 1,024 cycles | `bench-14`; `model-depth-3` |
| Late or dropped descriptors at full load | none | none (workload run at 10 to 12 banks; 2,090 and 73 late at 6 and 7 banks; nine banks clean there but late about once in two million core cycles in longer runs, `bank-long-1`) | `bench-11`; `bank-counts-1` |
| Coverage over all runs | 90% of lines and branches | 99.2% and 97.5% by the design's own bench (99.5% and 98.2% with the extra runs) | `bench-15` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30 (2 more proved equivalent) and 17 of 20 with the extra bench runs; 26 and 16 by the design's own bench alone, which is what a release counts (that bench holds at most 12 runs); survivors 17, 19 and 108 in the hold states' age steps, which no run reaches (the bank-level runs of `make bank-stall` fail on the effect of 19 and 108), 103 and 107 | `bench-15`; `bench-14` |
| Core setup WNS at placement, SS, 5% OCV, ideal clocks (estimate) | no worse than -44 ps | +4.0 ps | `place-n10-17` |
| Core setup, extracted, SS (estimate) | met | +15.3 ps (u_crossbar.bcast_hit[17] to bank 4's queue) | `signoff-15` on `final-19` |
| Hold, extracted, func (estimate) | met | +4.0 ps at FF, +16.4 ps at TT, +24.0 ps at SS | `signoff-15`, `final-19` |
| Hold, extracted, scan (estimate) | met | +4.0 ps at FF, +21.6 ps at SS | `signoff-15` |
| Core clock insertion at SS | at most 350 ps | 346.9 ps (302.8 to 346.9, mean 325.2 ps; SRAM clock pins 313.8 to 335.2 ps) | `check-clocks-21` on `final-19` |
| Core clock skew | at most 80 ps | 44.1 ps at SS, 47.9 ps at FF | `check-clocks-21` |
| Register clock-pin slew at TT | at most 60 ps (sign-off's clocks check) | 49.90 ps (bank 4), none over 60 ps | `signoff-15` |
| Slew at every cell pin, both modes | at most 320 ps (sign-off's electrical check) | 281.8 ps at SS, 266.1 ps at TT, 271.7 ps at FF, at `_127643_/A1`; none over | `signoff-15` |
| Tap clock insertion and skew at SS | at most 300 ps and 80 ps | at most 275.0 ps (tap 1; taps 0, 2 and 3 at 258.0, 267.6 and 262.4 ps), skew at most 28.7 ps at SS | `check-clocks-21` |
| Gray bus spread and bit delay | at most 400 ps, one launching period | 115.7 ps (time of day into tap 0), 261.9 ps against 888 ps, SS | `check-gray-17` |
| Outline | 1.3:1 | 1.300 (core 294.84 x 226.80 um) | `place-n10-17` |
| Starting utilization | 52% | 51.70% | `check-outline-17` |
| SLVT share | at most 28% of cells | 7.31% after routing (10,896 of 149,095 cells) | `check-outline-17` |
| IR drop on the routed block (estimate) | at most 3% | 2.07% on VDD, 1.67% on VSS by sign-off; 2.56% and 2.11% by the own script | `signoff-15`; `ir-route-17` |
| Cells | 97,587 planned (synthesis at ten banks, see the specification, section Planned size) | 125,080 synthesized with the hold states and the sweep's margin of 256 | `synth-n10-12` |
| Bank count | 6 to 12 | 10, with 12-entry queues; 10 to 12 carry the offered load with none late or dropped, 6 to 9 do not | `model-depth-2`, `bank-counts-1`, `bank-long-1` |
| Global route overflow | none | 0 | `grt-24` |
| Router violations after detailed route | none | 0 after the detailed route and after the ECO's routes | `route-19`, `eco-19` |
| Die area | 68,100 to 70,200 um2 | 69,142.9 um2 (299.160 x 231.120 um), the outline of the current RTL at 52% starting utilization | `place-n10-17` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none pending; `make signoff` exit 0 | `signoff-15` |
| Power at TT (estimate) | | 196.5 mW (bench workload) | `signoff-15` |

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

Later RTL changes under the same rule mend functional faults, each with a bench check that
fails before it. Commits d9b8ee2 and 9d2e7af mend the four faults of `bench-10` in the join
bank, the release unit and the elastic buffer. Commits cedc203, 1e93650 and 3d30a5b give
the join bank its hold states and take the sweep off every slot that a descriptor could
use, with the bank-rate run as the reason (0.4386 on b0f53aa, 0.5000 after, `bench-14`) and
the design review's findings R16 and R17 on the first of them. Commit b68a7e8 widens the
join bank's sweep margin from 64 to 256 cycles, so that a descriptor made late by an offset
up to 255 still finds its entry, with the design review's finding R19 and the testbench run
`late_window` as the reason (8 to 14 of its 120 hops lost on seeds 1 to 5 with the margin of
64, none with 256). Each such change is built from synthesis.

## What is closed and what is open

Closed, on `final-19` and `signoff-15`: the RTL of every unit at full size, the reference
models, the cycle model that sized the banks, the constraints of both modes, synthesis,
the floorplan with power grid, placement with scan stitched into 16 chains, the clock
trees with their balance, restitched chains and repair, global and detailed routing with
no overflow or router violations, the ECO and the closing ECO, fill and GDS, the bench
with coverage and mutants, the scan shift simulation on the routed netlist, the
four-state reset simulation, the Gray-bus check, IR drop on the routed block, the hand-off
views with their check, and each own layout check seen to fail on a database with one
known fault. The whole sign-off run `signoff-15` passed all 29 of its checks on that build. CI runs the sign-off's function checks on the RTL (bench,
coverage, mutants), the flow through placement, the early sign-off run on the placed
database, the floorplan and outline rules with their fault cases, the two netlist
simulations, the bank-level stall and age runs with their bad inputs, and the release
unit's equivalence proof against the frozen RTL with its bad input.

Open: nothing of the specification's targets; the pending list is empty. The figures of the
last recorded sign-off run, `signoff-15`, are in [runs/signoff.csv](runs/signoff.csv), which
`signoff run --record` writes.

Weaknesses, each found in the runs or by reading the flow and left as it is:

- The clock split's twin takes the clock gate's enable and test-enable nets as well, and
  the functional session judges those nets on their placement estimate. In `eco-19` the
  slew session read 39 pins over 320 ps, among them the SE pins of clock gates of banks 2,
  8 and 9 up to 481.8 ps on test-enable nets that also feed twins, and split and routed
  those 3 nets clean, so the final database has no cell pin over 320 ps.
- The balance of the tree stage reads the placement estimate of M6, and routing adds 20 to
  30 ps at the latest core pin; the ECO's clock trim mends that on the extraction, but only
  on groups with a chain of balance delay buffers. A group that is late without a chain is
  left as it is: at a core figure lowered to 335 ps, `clock-trim-probe-1` named 23 such
  groups.
- The core insertion meets 350 ps with 3.1 ps to spare (346.9 ps, `check-clocks-21`), and
  the latest pin of the final database is none of the 16 that the clock trim named: a later
  change to the ECO's split, repair or route can move it past the limit.
- The tap trees keep their single-load buffers; they meet 300 ps without that step.
- The detailed router does not repeat its result exactly, even at its pinned 8 threads, so
  a rebuild can differ after detailed routing by some ps.
- The design review's finding R19 is fixed by the sweep's margin of 256 and tested by the
  run `late_window`. The hold states' age steps come once per 5,242,880 cycles of the
  release time, which no run of the top-level bench reaches, so mutants 17, 19 and 108
  survive there; the bank-level runs of `make bank-stall` fail on the effects of 19 and 108.
  Bank 3's `read_phase` reset-value mutant (103) survives and is equivalent under every
  legal reset, and the release time's step assertion fires on a core reset of one edge,
  below the specification's minimum (runs record Bench). Mutant 107 in the release unit's
  carry logic survives too, since it differs only from a time of day of 2^34 cycles. At a
  release only the runs of the design's own bench count for mutants, and that bench holds
  at most twelve runs, so the extra runs that catch other mutants do not count there.
- No release was made from a signed-off build: release 1.0 below is an earlier commit, and
  no `--release` run has read a later build.

## Release 1.0

Release 1.0 is commit cca2a0c: RTL, constraints, flow and the committed views of the
build below. Up to commit 21a15b4 the commits after it change only documents and records;
from 53be899 on, the ECO and its default (`PIE_ECO=yes`) change, and from 77cedaf the tree
stage and the synthesis digest as well, so release 1.0 is rebuilt from its own commit,
where the default was no.

- Build: `make signoff` from a clean checkout with an empty build folder, on this
  machine, at 14 threads a stage except the detailed route, which flow/detail_route.tcl
  pins at 8. The stages through detailed routing ran from a work tree of commit b401a8e,
  whose inputs to those stages equal cca2a0c's (the commits between touch only the ECO,
  the fill stage's choice of input and the views); fill, GDS, the final report and the
  views ran from commit 5cab4c3 with `PIE_ECO=no`, and the views were committed by
  `make views-commit` (cca2a0c). Wall time per stage is in
  runs/routing.rst, Tenth pass: about 73 minutes to global route, 118 for detailed
  routing, 16 for fill, GDS, final report and views, 103 for the sign-off run.
- Sign-off: `make signoff SIGNOFF_FLAGS=--record` ran the own checks and the whole
  sign-off run `signoff-5` (SIGNOFF OPEN), and `signoff run signoff/pie.toml --release`
  ran beside it on the same build (`signoff-release-1`, SIGNOFF FAIL: 27 passed, failed slack, clocks and electrical, the
  same items as `signoff-5`, since at a release an open item fails). sign-off does not
  take `--release` and `--record` in one run, so the two ran side by side.
- Not signed off. Open at that commit, each on a row of its pending list with its figure,
  cause and attempts: setup -19.7 ps at SS on 29 record-builder endpoints, hold -5.9 ps at
  FF on 15 endpoints, shift hold at the scan inputs -46.1 ps, 96 slew pins at SS, and the
  clock-pin slew at TT 64.96 ps against 60 ps; and the own clock check's core insertion,
  356.8 ps at SS against 350 ps (`check-clocks-10`). Nothing is waived. DRC, LVS, routing,
  power (193.22 mW at TT), IR (1.84%), equivalence, bench, coverage and mutants passed.
- Rebuild: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of cca2a0c, then
  `signoff run signoff/pie.toml --release --out build/pie/signoff_release`. Every stage
  before detailed routing repeats its figures exactly at a fixed thread count. The
  detailed router does not, even at the 8 threads that its stage pins. Two routes of one
  global route read -29.2 and -19.7 ps at the same endpoint (`route-10` and `route-11`),
  so a rebuild can differ there by some ps.
- Hand-off: the views under [views/](views) and in `build/pie/views/` after `make
  views`, and [doc/integration.rst](doc/integration.rst).

## Building

The tools come from the machine: `signoff` (the project's sign-off, a tool the project
needs), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with the
klayout module (`$PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

    make model            # the models' own checks
    make bank-counts      # the workload run of the RTL at 9 to 12 banks (nine passes in this short run), and at 7, which must fail
                          # (make bad-input-bank-counts)
    make bench            # sign-off's lock, design, bench, coverage and mutants checks on the RTL
    make bank-stall       # one join bank through a 16,000,000-cycle stream stall with idle taps, whose
                          # waiting sighting must still match, and through 2^24 cycles of saturation
                          # after a long wait, which must run out an entry that no sweep reaches;
                          # make bad-input-bank-stall forces the age steps' hold-back off, on for
                          # good, and the steps off, and each must fail
    make place            # synthesis, floorplan and placement
    make cts              # clock trees, balance, scan chains stitched again, input buffers, tie cells,
                          # repair at SS and FF, hold repair under the scan constraints
    make grt              # global route and repair; fails on overflow
    make route            # detailed route, the ECO, the closing ECO, then fill, the final database
                          # and DEF; PIE_ECO=no fills the routed database without either ECO, as
                          # release 1.0 did
    make gds              # the GDS, streamed with the platform's layer map
    make final            # extracted timing at SS and FF
    make views            # hand-off views in build/pie/views: Liberty at SS, TT and FF, LEF,
                          # netlists, SDC of both modes, SPEF, DEF and GDS
    make views-commit     # copies the LEF and the Liberty files from the build into views/
    make check-views      # the views against the routed block, report in build/pie/checks
    make integration-doc  # the tables of doc/integration.rst from the own checks' reports
    make eco              # scan-mode hold; on the extraction, balance delay buffers taken out of each
                          # clock group over its domain's insertion limit less 5 ps at SS, and the
                          # clock leaf nets with a register clock pin over 50 ps
                          # at TT split (flow/clock_split.tcl); setup, hold and slew repair on the
                          # extracted routed database; a detailed route of the whole block
                          # (about 33 GB, 40 min); then the slew on the extraction of that route,
                          # with every net over 304 ps split and routed again, failing on any
                          # cell pin left over 320 ps
    make eco-trial        # the ECO's repair alone, without its route (new nets on their estimate)
                          # The closing ECO (flow/eco_close.tcl, stage pie_close.odb) swaps LVT
                          # cells for their SLVT twins on the setup paths under 15 ps at SS, and
                          # the drivers of nets over 304 ps of slew at either corner
    make bad-input-eco-close  # the closing ECO on a swap to another outline, which it must refuse
    make bad-input-eco-slew   # the ECO's slew session with one net's driver weakened and no repair,
                              # whose judge must fail
    make bad-input-clock-split  # the clock split on a pin of another net, which it must refuse
    make scan-sim         # scan shift through all 16 chains on the scan netlist
    make reset-sim        # four-state reset simulation of the netlist (Icarus)
    make check-floorplan check-outline check-clocks check-gray check-views ir   # the project's own checks
    make check-bad-inputs # each own layout check run on a database with one known fault
    make equiv-release    # the release unit proven equivalent to the frozen RTL (Yosys), and
                          # make bad-input-equiv-release, the same proof failing on a broken copy
    make signoff          # everything from a clean checkout, every own check, and the whole sign-off run;
                          # SIGNOFF_FLAGS=--record (or --release) passes a flag to the sign-off run
    make ci               # the test command

The stages take `PIE_THREADS` from flow/config.mk (14), so a run with fewer threads gives it
on make's command line (`make views PIE_THREADS=4`). Only the detailed route stage differs,
since flow/detail_route.tcl pins it at 8 threads whatever `PIE_THREADS` says. The ECO's
route runs at `PIE_THREADS`. Each stage appends its wall time and peak memory to
`build/pie/stage_times.csv`.

## Hand-off views

`make views` writes the hand-off views of the routed block into `build/pie/views/`, each
timing model in an openroad session of its own. The abstract (`pie.lef`) and the timing
models (`pie_slow.lib`, `pie_typical.lib`, `pie_fast.lib`) are small and are committed under
[views/](views), and each sign-off run checks that they equal the ones just built. After a
new routed database, `make views views-commit` renews them. The netlists, SPEF, DEF, GDS
and the SDC of both modes stay in the build folder. How a chip uses the block is in
[doc/integration.rst](doc/integration.rst).

The test command is `make ci`, which `.ci/run` calls: the bench with coverage and
mutants, the workload run at 9 to 12 banks (the legal 10 to 12, and nine) with its bad input at seven, the flow through
placement, the early sign-off run on the placed database, the
floorplan and outline rules with their fault cases, the two netlist simulations, and the
release unit's equivalence proof with its bad input. Each stage reruns when the
content of its inputs changes. `build/` holds every result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): operation, sizes and margins, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings R1 to R19 and what covers each.
- [doc/integration.rst](doc/integration.rst): views, clocks, port timing, reset, scan, power, pins and limits for the chip.
