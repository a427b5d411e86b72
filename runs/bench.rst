Bench on the RTL
================

Run ``bench-2``: ``signoff run signoff/pie.toml --only lock,design,bench`` at commit
cb8e67e, from a clean checkout with an empty HOME, as CI runs it.

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   OPEN  bench        18 of 20 items passed, 283 s
           fail run/test=contention: BENCH FAIL: 10 errors, after: ERROR 926.944 ns
                [contention] bench: no free table index left for a new flow in bank 0 (309 indices in use)
           fail run/test=wrap: BENCH FAIL: 1 errors, after: ERROR 8022.668 ns
                [wrap] MATCHES/INSERTS/EVICTIONS 6604/4387/2437, model 6604/4387/2439
   figures: bench_throughput_gdps=2.6565 bench_record_latency_cycles=10

Ten of the twelve runs pass, the twelve together simulate in 8.7 s. The workload run
joined 2.6565 G descriptors/s over its steady window (862.7 ns to 7,248.6 ns) with no late
and no dropped descriptor, against an offered 2.656. The latency run's worst record took
10 core cycles from its release time to the port, the specification's limit.

The run before it, ``bench-1`` on the same RTL with the bench of that time, also failed
reset_core and reset_all with ``rec_tvalid is high during core reset``. The bench checked
the stream after the third core edge of a core reset, while the reset reaches the unit
logic on the third edge and clears the output register on the fourth. The specification
now says the fourth, and the bench checks from there.

Open, and listed in signoff/pending: the contention run stops in the bench's own flow
generator, which runs out of free table indices for new flows aimed at one bank; the wrap
run counts two evictions fewer than the model across the time-of-day wrap, with matches and
inserts equal. Neither cause has been traced yet. Not run: coverage, mutants and the
gate-level runs.

Run ``bench-3`` (the commit that adds this paragraph) passes all twelve runs: 20 of 20
items, 2.6565 G descriptors/s, latency 10. The contention run had marked table indices as
used before the bench knew the bank count, so bank 0 looked full. In the wrap run the
model, which has no sweep, saw entries that the hardware had rightly retired as live again
after the wrap; the run now flushes the table before the time-of-day load.

Coverage and mutants
--------------------

Run ``bench-4``: ``signoff run signoff/pie.toml --only lock,design,bench,coverage,mutants``
on the RTL of 1fa4c5a with the bench of 2ae8f06. All twelve runs pass in 15.5 s together.
Coverage is 100% of the lines (589) and branches (210), with no exclusion. Mutants: 30 of
30 caught over all modules and 19 of 20 in control logic, against bars of 26 and 14. On
the RTL before the new bench steps the draw gave 28 of 30 and 17 of 20.

Four steps answer the survivors: a register request held through the management reset,
which must be acknowledged only after it; a flush under a load beyond a bank's op rate,
after which no entry of the old epoch may expire, run once for each bank; a bound on the
length of a sweep pass under that load (seven descriptor ops at most between sweeps);
and a tap reset timed so that the clear meets a descriptor that is due, where it must be
lost, with a second reset a cycle later that must release it.

The one survivor left inverts bank 3's ``read_phase`` reset value. It acts only after a
single cycle of local reset, and a reset of legal length gives at least two, which clear
table address 0 that the extra sweep cycle reads, so no output changes. Weak spots of the
new steps: the tap-reset step depends on the exact cycle latencies of the clear, and the
loaded flush relies on one tap offering more than the bank can take.

Netlist simulations
-------------------

Run ``scan-sim-1`` (``make scan-sim``) on the placed database of ``place-n10-3``: all 16
chains deliver a pseudo-random pattern after exactly their length (11 core chains of
2,338 or 2,339 flops, 505 in each tap chain, 84 in the management chain), with the
functional inputs toggling, and each of the 347 crossing flops takes SI in every one of
the 4,678 shift cycles. It runs in Verilator on cell models from the slow Liberty, with
zero delay, so it shows the flops select SI and says nothing of hold.

Run ``reset-sim-1`` (``make reset-sim``) on the synthesized netlist of 1fa4c5a in Icarus:
after every reset, ``rec_tvalid``, ``rec_tkeep`` and ``reg_ack`` are never unknown over
3,138 ns (4,287 samples), and 24 registers read their reset values. Icarus cannot elaborate
the RTL's variable selects into packed arrays, hence the netlist. The clock-gate model of
this bench keeps the gate closed while its enable is unknown, since Icarus takes a step
from 0 to x on a clock as a rising edge. It covers one power-up reset with one release
order, not a reset in mid-traffic.

Both were seen to fail: a broken chain link (1,166 wrong bits), SE tied low at a crossing
flop (2,340 wrong crossing checks), and netlists of pie_join_bank and pie_regs with a reset
removed (every sample unknown, and 17 counters reading X).

Second review
-------------

Run ``bench-5`` (``make bench``, the RTL of the commit that fixes review findings R12 to
R15) passed all twelve runs and the four runs of the extra bench (sweep_stall,
release_order, tap_reset_replay, tod_load_traffic): throughput 2.6565 G descriptors/s,
latency 10 cycles, coverage 100% of 723 lines and 99.6% of 268 branches (the one branch
missed is the catch-up arm of the release's full compare, ``rtl/pie_release.sv`` line 70),
mutants 28 of 30 caught with 2 proved equivalent, and 19 of 20 in control logic. The
extra bench's runs count in coverage and mutants only; sign-off's bench check runs the
twelve. On the RTL of d725efa three of the four new runs failed (23 hops lost in
sweep_stall; a hop from tap 0 to tap 3 with delay -20 in release_order; a lost hop in
tod_load_traffic), and tap_reset_replay passed there and failed on a copy without the
prefetch clear.

Survivors, each still to be answered by a better test:

- ``rtl/pie_release.sv``: bit 20 of the head's full release time stuck at 0 in tap 0. Why
  no run sees it has not been traced.
- ``rtl/pie_release.sv``: the catch-up select of the arriving entry's compare inverted, on
  the arm that coverage also misses.
- ``rtl/pie_join_bank.sv``: bank 3's ``read_phase`` reset value, as in ``bench-4``.

The test ``wrap`` now wraps only the reported time: the engine's count is never loaded, so
no run reaches its 2^24 or 2^40 wrap, and both rest on the modular arithmetic of the
specification alone.

Run ``bench-6`` (``make ci``'s bench step, on the release time's final form: a step of two
only while every bank keeps eight credits, the lag taken in two halves, the advance picked
locally in each release unit) passed the twelve runs and the four extra ones, 2.6565 G/s,
latency 10, coverage 100% of 729 lines and 99.6% of 268 branches (the same branch missed),
mutants 27 of 30 with 2 proved equivalent and 19 of 20 in control. A fourth survivor joins
the three above: bit 1 of tap 2's cleared release base stuck at 0
(``rtl/pie_release.sv`` line 93), not traced yet.

Third round of tests
--------------------

Run ``bench-7`` (``make bench``'s checks, the RTL of bfdfaba, two more runs in the extra
bench) passed the twelve runs and the six extra ones: 2.6565 G/s, latency 10 cycles,
coverage 100% of 729 lines and 99.6% of 268 branches (the same catch-up arm missed),
mutants 29 of 30 caught with 2 proved equivalent, and 19 of 20 in control logic.

- ``offset_limit`` runs every tap at offset 52, the largest that the specification keeps on
  time in RTL simulation, and wants no late release. It answers the inverted catch-up
  select of the arriving entry's compare (``rtl/pie_release.sv`` line 168, tap 3): on a copy
  with that change by hand, tap 3 released 79 to 106 of 101 to 139 descriptors late on
  each of 8 seeds.
- ``stall_recovery`` holds the release time at a refused head of bank 1 while tap 2 takes 64
  sightings whose stamps lie 131 to 194 apart, one for each residue mod 64, twice with the
  stamps shifted by 2 mod 4; every descriptor must be released, and late. It answers bit 1
  of tap 2's cleared release base stuck at 0: on a hand copy, tap 2 stopped in the second
  round on each of 9 seeds (63 hops never reported). The first round alone did not catch
  it, and that every seed reaches the failing alignment rests on those 9 seeds, not on a
  proof.

Survivors left:

- Bit 20 of tap 0's head release time stuck at 0 (only with the head in prefetch entry 2).
  The time of day starts at 0 and is never loaded, so the bit is 0 in every stamp until
  about 1,048,300 cycles after reset; a run that long takes 40 to 80 s, over the bench's
  time budget. Once the bit is set the mutant slows the catch-up after a stall, and no run
  checks how fast the catch-up is.
- Bank 3's ``read_phase`` reset value. Its one effect is a sweep write in the second cycle
  after the local reset, on address 0, which the table clear has already written to zero,
  whenever the core reset lasts the specification's 4 cycles or more. A throwaway bench
  with a core reset of one edge, below that minimum, saw EXPIRED read 1 on the mutated
  copy and 0 on the design. The same short reset fires the release time's step assertion
  (a step that is neither at most 2 nor 64, between the last time before reset and the
  reset value); with resets of legal length it does not fire.

The extra bench counts in coverage and mutants only, so the figure at a release, from the
twelve runs alone, stays at 90% of all mutants.
