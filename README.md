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

The whole sign-off run `signoff-14` (commit 39ffa5d, with `--record`) read the seventeenth
pass's build, `final-16` with the views `views-14`, and ended SIGNOFF PASS: 29 checks
passed, among them DRC, LVS, routing, equivalence, crossings, gate-level simulation, bench
(bank rate 0.5 over 200,000 saturated cycles and a flush, latency 10 cycles), coverage,
mutants, slack (setup +18.7 ps at SS, hold +4.0 ps at FF, both modes), electrical (worst
data slew 298.5 ps at FF against 320), clocks (clock-pin slew at TT at most 50.68 ps
against 60), power (196.6 mW at TT), IR (2.06% VDD, 1.69% VSS) and goals (die 69,142.9 um2
against 68,100 to 70,200). Every timing figure rests on the SRAMs' typical-only views, so
each is an estimate. One of the project's own checks fails: the core tree's insertion reads
401.3 ps at SS against the specification's 350 ps (`check-clocks-18`), 46.0 ps later than
the sixteenth pass's 355.3 ps, so `make signoff` exits 1 and the block does not meet every
target of the specification. The miss stands on the row `clock_insertion` of
[signoff/pending](signoff/pending). The tap trees meet 300 ps (at most 274.1 ps), and the
other own checks pass. The sixteenth pass (`signoff-13`) failed the electrical group on the
slew at FF of one net that the ECO's repair had made and judged only on its placement
estimate, and its goals group was OPEN on the die area before the locked limit followed the
current RTL.

The picture is the seventeenth pass's routed and filled database (`final-16`): the four tap
regions with their facing buffer SRAMs on the west, the ten bank SRAMs in two rows in the
centre, the stream pins on the east. [runs/clock_tree.png](runs/clock_tree.png) shows the
clock cells of the twelfth pass's tree (tree buffers red, gate clones blue, leaf buffers
green, balance and root delay buffers orange); later trees have not been drawn.

Each join bank takes a descriptor every second cycle for as long as its queue holds one.
Its background sweep uses only idle slots and retires an entry once its age passes the
window by 256 cycles, which covers the lateness of every offset that the OFFSET field
holds. A two-bit hold state per table entry, which a flush runs out at once and three age
steps of 5,242,880 release-time cycles run out after the entry's last write, keeps every
age within the 24-bit compare and ends each flush in one cycle (see the specification,
sections Join bank and Window and age test). The hold states take 2,674 cells a bank, and
at the specification's 52% starting utilization the die is 299.160 x 231.120 um, within
the locked die area of 68,100 to 70,200 um2.

The seventeenth pass builds the RTL of b68a7e8 from synthesis, with 14 threads a stage (the
detailed route at 8). Its tree stage holds the tree's nets above the leaves to M6 and M7
and sizes and balances the tree on the estimate of M6, and the global route reads the
constraints before routing, so that the router keeps those nets on the clock layers
(flow/cts.tcl, flow/global_route.tcl). The tap trees' root delay chains stop short of a
floor of 255 ps (flow/clock_balance.tcl). Its ECO (`eco-16`) first reads the routed block
at TT alone and splits each clock leaf net with a register clock pin over 50 ps: the
driver, a gate clone or a leaf buffer, gets a twin beside the far half of its registers
(flow/clock_split.tcl; 13 nets). It then repairs setup, hold and slew on the extraction
and routes the whole block again. A third session extracts that route, splits every signal
net with a cell pin over 304 ps at either corner, routes the changed nets and fails on any
cell pin left over 320 ps (flow/eco.tcl). On this block it found no net to split, so its
split and route ran only in a trial on the sixteenth pass's ECO database, which was stopped
in its clean-up route (`eco-slew-trial-1`). Its judge fails on a weakened net, as `make
bad-input-eco-slew` shows (`bad-slew-1`). The closing ECO (flow/eco_close.tcl) swaps LVT
cells for their SLVT twins, which have the same outline and pins, on the setup paths under
15 ps at SS and on the drivers of nets over 304 ps of slew, so that no wire changes; in
`close-7` it found none. Every ECO script in flow/ is a stage of this build, and none
stands outside it. The figures and the runs are in [runs/routing.rst](runs/routing.rst),
Seventeenth pass.

The core tree's insertion got later in this pass, for three reasons that the records show.
The placement put tap 2's release unit at the west edge, and the tree builder put the
level-4 buffer above it 81 um from its farthest leaf buffer, so the balance padded every
group to 361.7 ps on the estimate (345.8 ps in the sixteenth pass). Routing then made the
stages from the level-4 buffers to their far leaf buffers up to 16 ps slower than their
estimate (389.9 ps on the routed block, `check-clocks-routed-3`). Last, the ECO's clock
split hung a twin of one counter gate clone on the input net of the original, which a
BUFx2 delay buffer of the balance drives, and that buffer's stage went from 27.3 to 46.1
ps. Three trial copies of the tree stage did not move the latest group earlier
(runs/clock_tree.rst, Seventeenth pass). A clock split that leaves such gates alone or sizes
their driver, and a balance that reads the routed stage's delay, have not been tried.

Release 1.0 is made and is not signed off: see Release 1.0 below. It is commit cca2a0c,
built by `make signoff` from a clean checkout with an empty build folder, and read by
two whole sign-off runs side by side, `signoff-5` (with `--record`) and
`signoff-release-1` (with `--release`). `signoff-5` ended SIGNOFF OPEN: 26 checks
passed, and slack, clocks and electrical failed only on rows of
[signoff/pending](signoff/pending): setup -19.7 ps at SS on 29 record-builder endpoints,
hold -5.9 ps at FF on 15 endpoints (bank SRAM write data), shift hold at the scan inputs
-46.1 ps, 96 slew pins at SS, and clock-pin slew at TT 64.96 ps on 18 of 27,555 pins
against 60 ps (136.05 ps on 318 pins in the sixth pass). DRC, LVS, routing, power
(193.22 mW at TT), IR (1.84%), equivalence, bench, coverage and mutants passed. The own
clock check reads the core tree's insertion at 356.8 ps at SS against 350 ps
(`check-clocks-10`).

How the block got here, pass by pass, is in [runs/routing.rst](runs/routing.rst). The
sixth pass was the last one that an ECO closed and sign-off read before the release
(`signoff-4`: setup -27.1 ps at SS on release-unit paths, hold -4.7 ps at FF, scan-input
hold -41.6 ps, 29 slew pins, clock-pin slew 136.1 ps at TT). The seventh pass bounded
the tree's leaf groups, repaired the scan inputs beyond their budget and split slow nets
in the ECO; the eighth pass changed the release unit's compares (commit bd75ea9, proven
equivalent to the frozen module), which met setup at global route (+20.1 ps, `grt-14`).
The ninth and tenth passes were release builds from a clean checkout. In both, routing
took 20 to 30 ps from the record builder's paths, and the ECO's detailed route on the
routed block did not end: it kept 1,307 markers for sixty iterations in the ninth pass
(`eco-7`), and with its neighbours' wires removed as well it reopened 35,498 and was at
10,415 after three iterations in the tenth (`eco-8`). Since a whole sign-off run had to
follow in the same session, release 1.0 is the routed block without the ECO
(`PIE_ECO=no`, commit 5cab4c3).
The runs are in [runs/README.rst](runs/README.rst) and [runs/routing.rst](runs/routing.rst).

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
| Core setup WNS at placement, SS, 5% OCV, ideal clocks (estimate) | no worse than -44 ps | +4.0 ps (seventeenth pass); +2.9 ps in the fifteenth, whose placed database the sixteenth reused; +2.5 ps in the release build | `place-n10-14`; `place-n10-13`; `place-n10-10` |
| Core setup, extracted, SS (estimate) | met | +18.7 ps, seventeenth pass (no closing swap needed); +17.5 ps in the sixteenth; -19.7 ps on 29 endpoints in release 1.0 without the ECO | `signoff-14` on `final-16`; `signoff-13`, `signoff-5` |
| Hold, extracted, func (estimate) | met | met at every corner, seventeenth pass (+4.0 ps at FF, +16.0 ps at TT, +25.8 ps at SS); +7.4 ps at FF in the sixteenth; -5.9 ps on 15 in release 1.0 | `signoff-14`, `final-16`; `signoff-13`, `signoff-5` |
| Hold, extracted, scan (estimate) | met | met at every corner, the scan inputs included (+4.0 ps at FF), seventeenth pass; -46.1 ps in release 1.0 | `signoff-14`; `signoff-5` |
| Core clock insertion at SS | at most 350 ps | missed: 401.3 ps (329.5 to 401.3, mean 353.0 ps, SRAM clock pins included, at most 370.6 ps on them), seventeenth pass, 46.0 ps later than the sixteenth pass's 355.3 ps; the balance padded every group to a far branch of the new placement (361.7 ps on the estimate), routing added 28 ps, and the ECO's clock split loaded a balance delay buffer (pending row `clock_insertion`); 358.8 ps in the twelfth pass, 463.1 ps in the fifth | `check-clocks-18` on `final-16`; `check-clocks-17`, `check-clocks-12` |
| Core clock skew | at most 80 ps | 71.8 ps at SS, 59.4 ps at FF (43.8 and 45.4 ps in the sixteenth pass) | `check-clocks-18`; `check-clocks-17` |
| Register clock-pin slew at TT | at most 60 ps (sign-off's clocks check) | 50.68 ps after the ECO's clock split of 13 nets (55.20 ps in the sixteenth pass) | `signoff-14`; `signoff-13` |
| Tap clock insertion and skew at SS | at most 300 ps and 80 ps | met: at most 274.1 ps (tap 1; taps 0, 2 and 3 at 257.0, 265.4 and 261.5 ps), skew at most 27.9 ps, seventeenth pass, with the root delay chains stopping short of 255 ps | `check-clocks-18` |
| Gray bus spread and bit delay | at most 400 ps, one launching period | 120.8 ps (time of day into tap 1), 270.3 ps against 888 ps, SS, seventeenth pass; 107.0 and 258.6 ps in the sixteenth | `check-gray-15`; `check-gray-14` |
| Outline | 1.3:1 | 1.300 (core 294.84 x 226.80 um) | `place-n10-14` |
| Starting utilization | 52% | 51.70% (fifteenth to seventeenth passes; 52.17% before the hold states) | `check-outline-15`; `check-outline-5` |
| SLVT share | at most 28% of cells | 7.38% after routing (11,011 of 149,276 cells), seventeenth pass | `check-outline-15` |
| IR drop on the routed block (estimate) | at most 3% | 2.06% VDD, 1.69% VSS by sign-off, seventeenth pass; 2.60% and 2.11% by the own script on the same block | `signoff-14`; `ir-route-15` |
| Cells | 97,587 planned (synthesis at ten banks, see the specification, section Planned size) | 125,080 synthesized with the hold states and the sweep's margin of 256 (seventeenth pass); 125,120 in the fifteenth; 98,420 before the hold states; 97,769 in the release build | `synth-n10-9`; `synth-n10-8`; `synth-n10-7`; `synth-n10-5` |
| Bank count | 6 to 12 | 10, with 12-entry queues; 10 to 12 carry the offered load with none late or dropped, 6 to 9 do not | `model-depth-2`, `bank-counts-1`, `bank-long-1` |
| Global route overflow | none | 0 | `grt-21`, `grt-20` |
| Router violations after detailed route | none | 0 after `route-16` and after the ECO's route of the whole block (`eco-16`), as in the two passes before; the ECO's route of the changed nets alone did not end (1,307 in `eco-7`, 10,415 when stopped in `eco-8`) | `route-16`, `eco-16`; `route-15`, `eco-15` |
| Die area | 68,100 to 70,200 um2 | 69,142.9 um2 (299.160 x 231.120 um), the outline of the current RTL at 52% starting utilization | `place-n10-14` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, seventeenth pass: 29 checks passed; the own clock check fails on the core insertion (401.3 ps), so `make signoff` exits 1; sixteenth pass: SIGNOFF FAIL, electrical (slew at FF on 14 pins of one net, at most 336.6 ps against 320) and goals OPEN (die area); release 1.0: SIGNOFF OPEN | `signoff-14`; `signoff-13`, `signoff-5`, `signoff-release-1` |
| Power at TT (estimate) | | 196.6 mW on the workload (194.98 mW in the sixteenth pass) | `signoff-14`; `signoff-13` |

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

Closed: the RTL of every unit at full size, the reference models, the cycle model that
sized the banks, the constraints of both modes, synthesis, the floorplan with power grid,
placement with scan stitched into 16 chains, the clock trees with their balance, restitched
chains and repair, global and detailed routing with no overflow or router violations, fill
and GDS, the bench with coverage and mutants, the scan shift simulation on the routed
netlist, the four-state reset simulation, the Gray-bus check, IR drop on the routed block,
the hand-off views with their check, and each own layout check seen to fail on a database
with one known fault. In `signoff-5` to `signoff-9` every check but slack, clocks and
electrical passed, DRC and LVS included; hold meets in both modes since `signoff-7`, the
electrical group passes since `signoff-8`, the slack group since `signoff-9`, and every
check in `signoff-11` and `signoff-14` (SIGNOFF PASS); `signoff-12` failed only the goals
group, on the die area, and `signoff-13` only the electrical group, on one net's slew at FF. CI runs
the sign-off's function checks on the RTL (bench, coverage, mutants), the flow through
placement, the early sign-off run on the placed database, the floorplan and outline rules
with their fault cases, the two netlist simulations, the bank-level stall and age runs with
their bad inputs, and the release unit's equivalence proof against the frozen RTL with its
bad input.

Open, on its row of [signoff/pending](signoff/pending) with its figure, cause and attempts:
the own clock check's core insertion (401.3 ps at SS against 350, `check-clocks-18` on
`final-16`), later than the 355.3 ps of the sixteenth pass. The last recorded sign-off run
is `signoff-14` (SIGNOFF PASS), in [runs/signoff.csv](runs/signoff.csv), which `signoff run
--record` writes. The ECO's slew session found nothing to split on this block, so its split
and its route of the changed nets have run only in `eco-slew-trial-1`, which was stopped in
its clean-up route with 4,051 markers after the first iteration; whether that route ends
clean is not known. The design review's finding R19 is fixed by the sweep's margin of 256
and covered by the run `late_window`. The hold states' age
steps come once per 5,242,880 cycles of the release time, which no run of the top-level
bench reaches, so mutants 17, 19 and 108 survive there; the bank-level runs of `make
bank-stall` cover the steps and the hold-back. Bank 3's `read_phase` reset-value mutant
(103) survives and is equivalent under every legal reset, and the release time's step
assertion fires on a core reset of one edge, below the specification's minimum (runs
record Bench). Mutant 107 in the release unit's carry logic survives too, since it differs
only from a time of day of 2^34 cycles. At a release only the runs of the design's own
bench count for mutants, and that bench holds at most twelve runs, so the extra runs that
catch other mutants do not count there. No release was made from a signed-off build:
release 1.0 below is an earlier commit, and no `--release` run has read the fifteenth to
seventeenth passes.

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
- Not signed off. Open: the rows of [signoff/pending](signoff/pending), listed above,
  each with its figure, cause and attempts, and the own clock check's core insertion.
  Nothing is waived.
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
    make eco              # scan-mode hold; the clock leaf nets with a register clock pin over 50 ps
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
