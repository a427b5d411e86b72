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

The block is not signed off. The whole sign-off run `signoff-13` (commit cac0e4f, with
`--record`) read the sixteenth pass's build, `final-15` with the views `views-13`, and
ended SIGNOFF FAIL: 27 checks passed, the electrical group failed and the goals group is
OPEN. The electrical group fails on the slew at FF, in both modes: 14 pins over 320 ps, the
worst at 336.6 ps. All 14 are AO222 inputs on one net, `net34912`. The ECO's repair added
that net's driver, `load_slew34911`, after the global route. Its 55 loads hang on about 160
um of wire, 120 um of it on M2 and M3. The same pin reads 312.0 ps at SS and 319.5 ps at
TT. The ECO judges a new net only on its placement estimate. The closing ECO swapped the
driver to SLVT, but a faster driver does little for a slow wire, so neither ECO mended it.
The goals group is OPEN on the die area's row: 69,142.9 um2 against the locked 60,700 to
62,500 um2. The other checks passed: DRC, LVS, routing, equivalence, crossings, gate-level
simulation, bench (bank rate 0.5 over 200,000 saturated cycles and a flush, latency 10
cycles), coverage, mutants, slack (setup +17.5 ps at SS, hold +7.4 ps at FF, both modes),
clocks (clock-pin slew at TT at most 55.20 ps against 60), power (194.98 mW at TT) and IR
(2.06% VDD, 2.11% VSS) among them. Every timing figure rests on the SRAMs' typical-only
views, so each is an estimate. One own check fails as well. The core tree's insertion reads
355.3 ps at SS against the specification's 350 ps (`check-clocks-17`). That is 34.6 ps
earlier than in the fifteenth pass and 3.5 ps under the 358.8 ps listed before the hold
states. It stands on the row `clock_insertion` of [signoff/pending](signoff/pending). The
tap trees now meet 300 ps (at most 270.2 ps), and the other own checks pass. The fifteenth
pass (`signoff-12`) failed only the goals group, under a pending key that sign-off did not
read as its own. The fourteenth pass, built from the RTL before the hold states, ended
SIGNOFF PASS in `signoff-11` for the sign-off command alone.

The picture is the sixteenth pass's routed and filled database (`final-15`): the four tap
regions with their facing buffer SRAMs on the west, the ten bank SRAMs in two rows in the
centre, the stream pins on the east. [runs/clock_tree.png](runs/clock_tree.png) shows the
clock cells of the twelfth pass's tree (tree buffers red, gate clones blue, leaf buffers
green, balance and root delay buffers orange); later trees have not been drawn.

Each join bank takes a descriptor every second cycle for as long as its queue holds one.
Its background sweep uses only idle slots, and a two-bit hold state per table entry, which a
flush runs out at once and three age steps of 5,242,880 release-time cycles run out after
the entry's last write, keeps every age within the 24-bit compare and ends each flush in
one cycle (see the specification, sections Join bank and Window and age test). The hold
states take 2,674 cells a bank, so the block's synthesis grew from 98,420 to 125,120 cells,
and at the specification's 52% starting utilization the die grew to 299.160 x 231.120 um,
outside the locked die area (on its row of [signoff/pending](signoff/pending)).

The sixteenth pass builds the RTL of 3d30a5b from the tree stage on, from the placed
database of the fifteenth pass (`place-n10-13`, whose inputs are unchanged), with 14
threads a stage (the detailed route at 8). Its tree stage holds the tree's nets above the
leaves to M6 and M7 (12 and 13 ohm/um on the platform's estimate, against 19 to 20 on M4
and M5) and sizes and balances the tree on the estimate of M6, and the global route reads
the constraints before routing, so that the router finds the clock nets and keeps them to
those layers (flow/cts.tcl, flow/global_route.tcl). Until this pass the router found no
clock net and laid the tree on M4 and M5. The tap trees' root delay chains stop short of a
floor of 255 ps (flow/clock_balance.tcl). Its ECO (`eco-15`) first reads the routed block at
TT alone and splits each clock leaf net with a register clock pin over 50 ps: the driver, a
gate clone or a leaf buffer, gets a twin beside the far half of its registers
(flow/clock_split.tcl; 24 nets). It then repairs setup, hold and slew on the extraction and
routes the whole block again. The closing ECO (flow/eco_close.tcl) swaps LVT cells for their
SLVT twins, which have the same outline and pins, on the setup paths under 15 ps at SS (64
cells) and on the drivers of nets over 304 ps of slew (1 cell), so that no wire changes
(`close-6`). Every ECO script in flow/ is a stage of this build, and none stands outside it.
The figures and the runs are in [runs/routing.rst](runs/routing.rst), Sixteenth pass.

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
| Offered load joined | 2.656 G descriptors/s | 2.6565 G/s (workload run, ten banks; the same at 9 to 12 banks) | `bench-11`; `bank-counts-1` |
| Release to stream latency | at most 10 core cycles | 10 cycles (latency run: a train every third cycle gives 9, in a flush too; 10 where a descriptor follows another of its bank by one cycle) | `bench-14` |
| Bank rate with the queue full | 0.5 descriptor per bank per core cycle, the lowest over every window of 16,384 cycles in 200,000 cycles of saturation and over a flush written in them | 0.5000 (lowest window 8,192 descriptors, flush 57 in 114 cycles, contention run; 0.4386 on the RTL before the hold states); the cycle model's saturated bank takes 512 ops in every 1,024 cycles | `bench-14`; `model-depth-3` |
| Late or dropped descriptors at full load | none | none (workload run at 9 to 12 banks; 2,090 and 73 late at 6 and 7 banks) | `bench-11`; `bank-counts-1` |
| Coverage over all runs | 90% of lines and branches | 99.2% and 97.5% by the design's own bench | `bench-14` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30 (2 more proved equivalent) and 17 of 20 with the extra bench runs; 26 and 16 by the design's own bench alone, which is what a release counts (that bench holds at most 12 runs); survivors 17, 19 and 108 in the hold states' age steps, which no run reaches (the bank-level runs of `make bank-stall` fail on the effect of 19 and 108), 103 and 107 | `bench-14` |
| Core setup WNS at placement, SS, 5% OCV, ideal clocks (estimate) | no worse than -44 ps | +2.9 ps (fifteenth pass, whose placed database the sixteenth reuses); +2.1 ps in the thirteenth and fourteenth; +2.5 ps in the release build | `place-n10-13`; `place-n10-12`; `place-n10-10` |
| Core setup, extracted, SS (estimate) | met | +17.5 ps after the closing ECO's swaps (-1.3 ps before them), sixteenth pass; +15.4 ps in the fifteenth; -19.7 ps on 29 endpoints in release 1.0 without the ECO | `signoff-13` on `final-15`; `signoff-12`, `signoff-5` |
| Hold, extracted, func (estimate) | met | met at every corner, sixteenth pass (+7.4 ps at FF, +20.6 ps at SS); +4.8 ps at FF in the fifteenth; -5.9 ps on 15 in release 1.0 | `signoff-13`, `final-15`; `signoff-12`, `signoff-5` |
| Hold, extracted, scan (estimate) | met | met at every corner, the scan inputs included (+7.4 ps at FF), sixteenth pass; -46.1 ps in release 1.0 | `signoff-13`; `signoff-5` |
| Core clock insertion at SS | at most 350 ps | 355.3 ps (311.5 to 355.3, mean 331.6 ps, SRAM clock pins included, at most 346.9 ps on them), sixteenth pass, missed by 5.3 ps but under the 358.8 ps of the twelfth pass: the balance pads every group to the latest, bank 2's queue-entry and hold-gate clones under one level-4 buffer (pending row `clock_insertion`); 389.9 ps in the fifteenth pass with the tree on M4 and M5, 366.8 ps in the fourteenth, before the hold states, 463.1 ps in the fifth | `check-clocks-17` on `final-15`; `check-clocks-16`, `check-clocks-15`, `check-clocks-12` |
| Core clock skew | at most 80 ps | 43.8 ps at SS, 45.4 ps at FF | `check-clocks-17` |
| Register clock-pin slew at TT | at most 60 ps (sign-off's clocks check) | 55.20 ps after the ECO's clock split of 24 nets (52.27 ps in the fifteenth pass) | `signoff-13`; `signoff-12` |
| Tap clock insertion and skew at SS | at most 300 ps and 80 ps | met: at most 270.2 ps (tap 2; taps 0, 1 and 3 at 268.0, 263.3 and 264.2 ps), skew at most 21.9 ps, sixteenth pass, with the root delay chains stopping short of 255 ps; taps 1 and 3 at 303.8 and 305.4 ps in the fifteenth pass | `check-clocks-17`; `check-clocks-16` |
| Gray bus spread and bit delay | at most 400 ps, one launching period | 107.0 ps (time of day into tap 0), 258.6 ps against 888 ps, SS, sixteenth pass; 111.8 and 262.2 ps in the fifteenth pass | `check-gray-14`; `check-gray-13` |
| Outline | 1.3:1 | 1.300 (core 294.84 x 226.80 um) | `place-n10-13` |
| Starting utilization | 52% | 51.70% (fifteenth and sixteenth passes; 52.17% before the hold states) | `check-outline-14`; `check-outline-5` |
| SLVT share | at most 28% of cells | 6.70% after routing (9,960 of 148,566 cells), sixteenth pass | `check-outline-14` |
| IR drop on the routed block (estimate) | at most 3% | 2.06% VDD, 2.11% VSS by sign-off, sixteenth pass; 2.34% and 2.31% by the own script on the same block | `signoff-13`; `ir-route-14` |
| Cells | 97,587 planned (synthesis at ten banks, see the specification, section Planned size) | 125,120 synthesized with the hold states (fifteenth pass, 2,674 cells a bank); 98,420 in the thirteenth and fourteenth passes; 97,769 in the release build | `synth-n10-8`; `synth-n10-7`; `synth-n10-5` |
| Bank count | 6 to 12 | 10, with 12-entry queues; 9 to 12 carry the offered load with none late or dropped, 6 to 8 do not | `model-depth-2`, `bank-counts-1` |
| Global route overflow | none | 0 | `grt-20`, `grt-19` |
| Router violations after detailed route | none | 0 after `route-15` and after the ECO's route of the whole block (`eco-15`), as in `route-14` and `eco-14`; the ECO's route of the changed nets alone did not end (1,307 in `eco-7`, 10,415 when stopped in `eco-8`) | `route-15`, `eco-15`; `route-14`, `eco-14` |
| Die area | 60,700 to 62,500 um2 | missed: 69,142.9 um2 (299.160 x 231.120 um), the outline of the current RTL at 52% starting utilization; the locked area is that of the RTL before the hold states (61,589 um2 in the fourteenth pass); pending row `pie:goals:die_area_um2/max`, which sign-off reads as OPEN | `signoff-13`; `signoff-11` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, sixteenth pass: 27 checks passed, electrical failed (slew at FF on 14 pins of one net, at most 336.6 ps against 320), goals OPEN (die area); fifteenth pass: goals alone, under a key that sign-off did not read as its own (`signoff-12`); `signoff-11` on the fourteenth pass: SIGNOFF PASS; release 1.0: SIGNOFF OPEN, and its release run fails on its open items | `signoff-13`; `signoff-12`, `signoff-11`, `signoff-5`, `signoff-release-1` |
| Power at TT (estimate) | | 194.98 mW on the workload (197.8 mW in the fifteenth pass) | `signoff-13`; `signoff-12` |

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
the design review's findings R16 and R17 on the first of them. Each such change is built
from synthesis.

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
check in `signoff-11` (SIGNOFF PASS); `signoff-12` failed only the goals group, on the die
area, and `signoff-13` only the electrical group, on one net's slew at FF. CI runs
the sign-off's function checks on the RTL (bench, coverage, mutants), the flow through
placement, the early sign-off run on the placed database, the floorplan and outline rules
with their fault cases, the two netlist simulations, the bank-level stall and age runs with
their bad inputs, and the release unit's equivalence proof against the frozen RTL with its
bad input.

Open, each on its row of [signoff/pending](signoff/pending) with its figure, cause and
attempts: the own clock check's core insertion (355.3 ps at SS against 350,
`check-clocks-17` on `final-15`; 389.9 ps in `check-clocks-16`), and the die area of the
current RTL at 52% (69,142.9 um2 against the locked 60,700 to 62,500 um2). Failed and not
on the pending list: sign-off's slew at FF on `net34912`, 14 pins at up to 336.6 ps against
320 ps (`signoff-13`). The remedy is to split that net in the ECO. That needs the ECO's
functional session and its whole route again (40 minutes), then a whole sign-off run, and
it did not fit the session. The last recorded sign-off run is `signoff-13`, in
[runs/signoff.csv](runs/signoff.csv), which `signoff run --record` writes. The design
review's finding R19 stands: the sweep's margin of 64 covers offsets up to 64 cycles above
the on-time limit, not the whole OFFSET field, so an offset of 255 can lose a hop in an
idle bank (specification, section Limits of this specification). The hold states' age
steps come once per 5,242,880 cycles of the release time, which no run of the top-level
bench reaches, so mutants 17, 19 and 108 survive there; the bank-level runs of `make
bank-stall` cover the steps and the hold-back. Bank 3's `read_phase` reset-value mutant
(103) survives and is equivalent under every legal reset, and the release time's step
assertion fires on a core reset of one edge, below the specification's minimum (runs
record Bench). Mutant 107 in the release unit's carry logic survives too, since it differs
only from a time of day of 2^34 cycles. At a release only the runs of the design's own
bench count for mutants, and that bench holds at most twelve runs, so the extra runs that
catch other mutants do not count there. No release was made from a signed-off build:
release 1.0 below is an earlier commit, and no `--release` run has read the fifteenth or
sixteenth pass.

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
    make bank-counts      # the workload run of the RTL at 9 to 12 banks, and at 7, which must fail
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
                          # (about 30 GB, 65 min)
    make eco-trial        # the ECO's repair alone, without its route (new nets on their estimate)
                          # The closing ECO (flow/eco_close.tcl, stage pie_close.odb) swaps LVT
                          # cells for their SLVT twins on the setup paths under 15 ps at SS, and
                          # the drivers of nets over 304 ps of slew at either corner
    make bad-input-eco-close  # the closing ECO on a swap to another outline, which it must refuse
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
mutants, the workload run at every legal bank count with its bad input, the flow through
placement, the early sign-off run on the placed database, the
floorplan and outline rules with their fault cases, the two netlist simulations, and the
release unit's equivalence proof with its bad input. Each stage reruns when the
content of its inputs changes. `build/` holds every result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): operation, sizes and margins, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings R1 to R15 and what covers each.
- [doc/integration.rst](doc/integration.rst): views, clocks, port timing, reset, scan, power, pins and limits for the chip.
