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

Fourth round of tests
---------------------

Run ``bench-8``: ``signoff run signoff/pie.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit 09c0fd6, on the RTL of the third round, with one more run in the extra bench.
It passed the twelve runs and the seven extra ones.

========================================  ===================  ===================
Figure                                    ``bench-7``          ``bench-8``
========================================  ===================  ===================
runs passed                               12 and 6 extra       12 and 7 extra
throughput                                2.6565 G/s           2.6565 G/s
latency                                   10 cycles            10 cycles
lines covered                             729 of 729           729 of 729
branches covered                          267 of 268           267 of 268
mutants caught, all modules               29 of 30             30 of 30
mutants caught, control logic             19 of 20             19 of 20
========================================  ===================  ===================

Two mutants were proved equivalent, as before, and the branch still missed is the catch-up
arm of ``after_low`` (``rtl/pie_release.sv`` line 70). The one survivor is bank 3's
``read_phase`` reset value, which we now list as equivalent under legal inputs (below).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 796 s
   mutants all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   0,all,caught,pie_tb.test=catch_up,"rtl/pie_release.sv:255: tap_slice[0].u_release.queue_release[100] stuck at 0 ..."

Catch-up after a stall
~~~~~~~~~~~~~~~~~~~~~~

The new run ``catch_up`` answers bit 20 of tap 0's head release time stuck at 0. That bit
feeds only the clear test of the jump by 64, so the mutant blocks every jump while tap 0's
head sits in prefetch entry 2 with bit 20 of its R set, and the release time then closes the
lag after a stall at one cycle per cycle instead of 63. The time of day cannot be moved to
bit 20 by a legal input, because a time-of-day load changes only the reported adjustment
(specification, section Time-of-day load). The run therefore idles until the count passes
2^20, with the tap clocks stopped, which the interface specification allows. That took the
run from 48 s to 32 s on a loaded machine, and it took 24 s in the mutants check, so it stays
in the extra bench and out of the twelve, whose budget is 40 s together. In the mutants
check it runs only for the mutants that the earlier runs leave. Its watchdog is 1 ms of
simulated time instead of 120 us.

After the idle stretch it stalls the stream four times for 3,000 cycles, with the refused
head of bank 1 holding the release time, as in ``stall_recovery``. Tap 0 holds one head due
40 cycles after the stall, and singles on tap 0 first set the count of its releases so that
this head sits in each of the four prefetch places in turn. Tap 2 sends eight descriptors due
700 to 980 cycles after the stall, and every one must be released and on time. The lag of
about 3,000 cycles takes about 50 cycles of jumps, at most 192 cycles of steps of two and a
few tens for the drain of bank 1 (specification, section Release compare bounds), so 700
leaves a wide margin. A scratch copy of the bench with the bound at 300 also passed on the
design.

The check was seen to fail on hand-made copies of the RTL, kept outside the repository, each
with bit 20 of tap 0's head R cleared in the clear test while the head is in one entry:

=================  ==========================================
RTL                ``catch_up``
=================  ==========================================
design             passes, LATE on tap 2 unchanged
cleared, entry 2   fails at place 2, 8 of 8 descriptors late
cleared, entry 0   fails at place 0, 8 of 8 descriptors late
=================  ==========================================

.. code-block:: text

   ERROR 950042.668 ns [catch_up] head of tap 0 at place 2: 8 of 8 descriptors due 700 cycles
         or more after a stall of 3000 cycles were late

The mutants check gave the same error for mutant 0. Weak spots of the run: only tap 0 holds
the waiting head, only tap 2 is checked, and the run reaches bit 20 of the count but no
higher bit.

Bank 3's read_phase reset value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We found no legal stimulus that shows this mutant at the ports, and the following reasoning
says there is none. Let the bank's registered reset ``reset_q`` be high in cycles k to
k + n - 1. At the end of cycle k the bank sets ``clearing`` and ``op_address`` 0, and the
mutant also sets ``read_phase``. In every later reset cycle the clear writes zero to
address 0. In cycle k + n, the first out of reset, ``clearing`` still enables the SRAM,
which reads address 0 and writes it to zero again, and the mutant's ``read_phase`` sets
``write_sweep`` for cycle k + n + 1. There the write enable is already high through
``clearing``, the write data does not depend on ``write_sweep``, and the one term it adds is
an EXPIRED event, which needs the word read in cycle k + n to be valid. With n of 2 or more
that word was zeroed in cycle k + 1, so no output changes, and from cycle k + n + 2 on both
copies hold the same state. A pin reset of the minimum 4 cycles reaches the bank as n of 3
or more, because only the first edge may miss the pin. Only a pin pulse that a single core
edge catches (n = 1) shows the change.

A scratch bench compared the design with a hand copy of the mutant over 60 core resets on
each of two seeds. Before each reset a descriptor left a stale entry at bank 3's address 0,
so that the extra sweep write had a valid word to retire. The resets were of 1 to 6 edges,
of the 4-edge minimum, of 5 to 35 edges followed within 2 to 200 cycles by a minimum reset
inside the table clear, and of random length overlapping a management reset or a tap reset.
EXPIRED, the end counters and every record check matched line for line in the 108 resets of
2 edges or more, and EXPIRED read one higher on the copy after each of the 12 one-edge
resets. The design itself also read EXPIRED 1 to 3 after 6 of those 12 one-edge resets, a
further effect of resets below the minimum that we did not trace.

Release time step assertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The assertion that the release time steps by at most 2 or by exactly 64
(``rtl/pie_release_time.sv`` line 172) compares ``release_base`` with ``base_last``, its
value of the cycle before, and is skipped only while ``reset_q`` is high. After a single
cycle of ``reset_q``, ``base_last`` still holds the time before the reset in the first cycle
that is checked, so a one-edge core reset fires it. Two cycles or more load the reset value
into ``base_last`` first. With the RTL frozen the assertion stays as it is, and this gap
stands: it is wrong across a reset of one edge, below the specification's minimum. Skipping
the check also in the cycle after ``reset_q`` falls would close it without loosening it in
normal operation. In the scratch bench above, with assertions on, it held through more than 120 resets of 2
edges or more on two seeds, and the first one-edge reset fired it at 1,159 ns. The bench drives only resets
of legal length, so no run reaches it.

Fifth round: the release unit without sums
------------------------------------------

Run ``bench-9``: ``signoff run signoff/pie.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit 1d0c261, on the RTL of commit bd75ea9 (the release unit's compares formed
without the base-plus-offset sums) with the extra run ``late_boundary``. The earlier run on
that RTL without ``late_boundary`` gave the same figures.

========================================  ===================  ===================
Figure                                    ``bench-8``          ``bench-9``
========================================  ===================  ===================
runs passed                               12 and 7 extra       12 and 8 extra
throughput                                2.6565 G/s           2.6565 G/s
latency                                   10 cycles            10 cycles
lines covered                             729 of 729           750 of 750
branches covered                          267 of 268           266 of 268
mutants caught, all modules               30 of 30             30 of 30
mutants caught, control logic             19 of 20             17 of 20
mutants, own bench alone (all, control)   not read             90%, 85%
========================================  ===================  ===================

.. code-block:: text

   PASS  bench        20 of 20 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 802 s
   branches: 99.254 % (at least 90), 266 of 268 covered; not rtl/pie_release.sv:56 (cond_then), rtl/pie_release.sv:70 (cond_then)
   mutants control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The branch newly missed is the top-bit arm of ``after`` (``rtl/pie_release.sv`` line 56).
Since commit bd75ea9 that function serves only the two assertions on the head's release
time; the arriving stamp's order test, which reached that arm before, now uses
``after_sum``, which has no branch. No time in a run reaches bit 39, so the assertions never
take the arm.

The mutant draw follows the RTL, so it differs from ``bench-8``'s. The three survivors of
the control draw are bank 3's ``read_phase`` reset value (above, equivalent under legal
inputs by reasoning) and two in the new order test, mutants 105 and 108, listed as misses
with their reasoning in runs/routing.rst, section Eighth pass. ``late_boundary`` passes on
the design (tap 2: 231 of 231 descriptors counted late, the other taps none) and does not kill 105.

Sixth round: a stopped tap clock
--------------------------------

Mutant 105 (release unit of tap 2, bit 14 of the compare's propagate term stuck at 1)
only shows when an entry reaches its release unit more than 64 cycles after its stamp,
with the stamp just below an odd multiple of 8192 and the release time past it. With the
tap clocks running that never happens, so the new run ``tap_clock_stop`` (commit ceb86ed)
stops all four tap clocks just below time 8192 and again just below 16384 for 400 cycles,
with three descriptors in each ingress pipeline and one waiting at the pins, each the
first sighting of a hop that the next tap closes after the restart. It checks that each
tap's LATE counter rises by exactly 4, that every hop is reported with its delay, and that
ACCEPTED and DROPPED agree with what was sent.

Each survivor was reproduced by hand in a scratch copy of the RTL and then on sign-off's
own mutated netlist with its mutant switch, with the bench built by Verilator (about 1.5 s
of CPU for the new run on the design):

.. code-block:: text

   mutant  where                                   caught by        message on the mutant
   0       tap 0 head release, bit 20 stuck at 0   catch_up         8 of 8 descriptors due 700 cycles or
                                                                    more after a stall were late
   25      tap 3 catch-up select inverted          offset_limit     104 of 130 descriptors late at offset 52
   29      tap 2 release_base_clear[1] at 0        stall_recovery   hop never reported (8 errors)
   105     tap 2 propagate bit 14 at 1             tap_clock_stop   0 of 4 held descriptors released late
   103     bank 3 read_phase reset value           none             equivalent under every legal reset
   108     tap 0 generate bit 35 at 0              none             differs only from time 2^34, about
                                                                    15.3 s after a core reset

Mutant 103 differs only after an internal core reset of exactly one cycle, below the
specification's minimum pulse; a below-minimum pulse catches it on the netlist but fires
the release time's step assertion on the design, so it stays a miss (see the Fourth round
above). Mutant 108 needs a time of day of 2^34 cycles, which no run can reach, since the
internal count runs free from zero at a core reset and a load of the time of day changes
only the adjustment that the record builder adds.

The first three were already caught by extra runs. At a release, though, sign-off counts
only the runs of the design's own bench (the twelve in design.json) for mutants, which is
why ``signoff-release-1`` listed 0, 25 and 29 as survivors. Moving ``offset_limit``,
``stall_recovery`` and ``tap_clock_stop`` into that list would count them at a release as
well; it changes design.json, which is an input of synthesis, so it waits for the next
build from synthesis. ``catch_up`` takes about 35 s of CPU against the bench's 40 s limit
and would stay an extra run.

Seventh round: three runs into the design's own bench, tried
------------------------------------------------------------

``offset_limit``, ``stall_recovery`` and ``tap_clock_stop`` were moved from the extra bench
of signoff/pie.toml into design.json's bench (commit c06fbb2), so that a release would
count the mutants that they catch (25, 29 and 105). Each run of the design's bench was
timed once on signoff-6's Verilator build, one after another, on a machine busy with a
detailed route:

.. code-block:: text

   workload 1.3 s   latency 0.4      contention 0.7   flush 9.6      offsets 1.1
   registers 0.9    reset_all 1.9    reset_core 1.6   reset_mgmt 0.9 reset_tap 1.7
   stall 0.7        wrap 1.0         offset_limit 0.2 stall_recovery 1.6
   tap_clock_stop 1.0

The twelve took 21.8 s together and the fifteen 24.6 s, under the 40 s that the bench may
take in all, and each of the three ended BENCH PASS. A local run of ``.ci/run`` on that
commit then failed in sign-off's design check: the design's bench may hold at most 12
runs (``bench/runs: 15 runs (at most 12)``). The same run counted, by the design's own
bench alone, 96.7% of all mutants (29 of 30, mutant 0 left) and 90% of the control set
(103 and 108 left), against 90% and 85% with the twelve. The move is taken back, and the
three stay extra runs; a release still counts 0, 25, 29 and 105 as survivors. Folding
them into runs that the twelve already have, or merging two of the twelve, would let a
release count them; neither is done here.

Synthesis read design.json whole into its digest, so any change to the bench would have
rebuilt the block from synthesis. It reads only the top and the file list, and only
those two keys enter the digest now (Makefile); that change of the digest rebuilds
synthesis once.

Eighth round: the faults mended in d9b8ee2
------------------------------------------

Run ``bench-10``: the design's bench built by Verilator 5.046 as sign-off builds it (4
jobs), on the RTL of d9b8ee2 and on a copy with the parent's ``pie_join_bank.sv``,
``pie_release.sv`` and ``pie_elastic_buffer.sv``, with the bench of the commit that adds this
section. Each of the four reported faults gets a check in an existing run, and each check
fails on the parent's RTL and passes on d9b8ee2 at the default seed. The twelve design runs
and the nine extra runs pass on d9b8ee2, and the runs that were not changed print the same
lines as before, line for line.

- ``contention`` ends with a bank rate phase. Each tap sends its own flow at every edge, all
  four on bank 5 (of 10) at their own table indices, with ``rec_tready`` high. After 3,000
  cycles that fill the bank queue, the run counts that bank's records over 16,000 cycles and
  prints ``FIGURE bank_rate`` in records per core cycle, and it fails below 0.5. The full
  buffers drop a share that the bench cannot know, so each record must continue its flow's
  chain (delay back to the flow's last record, next hop index), and the counters must agree
  with what was sent, with four inserts and no eviction. No other run prints the figure.
- ``latency`` ends with two trains of one signature to bank 3, released every third cycle
  twelve times from whichever tap has an edge for that cycle, first on its own and then in a
  flush pass (STATUS shows flush busy before the train and again 319 cycles after the
  flush, past its last record). The worst record of each train must be within 10 cycles,
  and the latency figure is now the worst of the whole run.
- ``offsets`` raises tap 0's offset from 0 to 3, 5, 8 and 10 while tap 0 alone sends a
  descriptor at about every second edge, new packets and packets seen again. Packets
  captured from 150 cycles before the write to 300 cycles after it may take either offset,
  so they are never seen again. Records are checked against the model and for bank order,
  LATE may rise only by descriptors captured near the write, and at least one raise must
  make one late.
- ``tap_clock_stop`` (extra bench) stops tap 3's clock alone for 300, 1,800 and 3,300 cycles
  while all four taps carry about one descriptor every five edges. Before each stop tap 3
  sends eight new packets at consecutive edges, which leave four entries in its buffer for
  the core to read during the stop, and then the held singles of the earlier rounds. Tap 3's
  LATE must rise by exactly 4, and every hop must be reported.

The parent's RTL fails as follows.

.. code-block:: text

   contention      ERROR 25404.687 ns [contention] bank 5 took 0.4375 descriptor per core cycle
                   with its queue full, below 0.5
   latency         ERROR 4549.119 ns [latency] record latency 11 cycles above 10 for a train
                   every third cycle
                   ERROR 5221.335 ns [latency] record latency 11 cycles above 10 for a train
                   every third cycle in a flush pass
   offsets         [15303000000] %Error: pie_release.sv:424: Assertion failed in
                   pie_tb.dut.tap_slice[0].u_release: 'assert' failed.
   tap_clock_stop  [17013000000] %Error: pie_elastic_buffer.sv:228: Assertion failed in
                   pie_tb.dut.tap_slice[3].u_buffer: 'assert' failed.

=================  ===================================  =====================================
Run                Parent of d9b8ee2                    d9b8ee2
=================  ===================================  =====================================
contention         0.4375 (7,000 records), fails        0.5000 (8,000 records), passes
latency            trains 11 and 11 cycles, fails       trains 9 and 10 cycles, figure 10
offsets            assertion in the raise to 3          passes, 3, 1, 2, 8 late per raise
tap_clock_stop     assertion at the first restart       passes, 4 of 4 late at each stop
=================  ===================================  =====================================

Seeds 2 to 8 gave the same outcome for ``contention``, ``latency`` and ``tap_clock_stop``.
For ``offsets`` they did too, except seed 4 (below).

The design's runs were timed five times each on both benches, one bench after the other,
on a machine shared with a layout build, where a run varies by up to half its time. The
medians, in seconds of wall time:

=============  ======  =====  =============  ======  =====
Run            Before  After  Run            Before  After
=============  ======  =====  =============  ======  =====
workload       0.70    0.74   registers      0.63    0.65
latency        0.31    0.28   reset_all      0.97    0.97
contention     0.36    1.42   reset_core     1.01    1.07
flush          5.93    5.44   reset_mgmt     0.99    0.71
offsets        0.74    1.02   reset_tap      1.61    1.17
stall          0.47    0.48   wrap           0.63    0.63
=============  ======  =====  =============  ======  =====

The twelve took 14.4 s before and 14.6 s after (sums of medians), against the 40 s limit.
Simulated time grows from 8 to 26 us in ``contention``, 4 to 6 us in ``latency`` and 17 to
23 us in ``offsets``. The extra run ``tap_clock_stop`` went from 0.66 s to 1.09 s (17 to
26 us).

Miss: the offset raise on d9b8ee2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On d9b8ee2 the release unit's second assertion on a fired head still fires in the offset
raises on seeds 4, 16 and 19 of seeds 1 to 20. The default seed, which the design's bench
runs, passes, so the run stays as it is and this is listed as a miss.

.. code-block:: text

   $ Vpie_tb +test=offsets +seed=4
   [15279000000] %Error: pie_release.sv:427: Assertion failed in pie_tb.dut.tap_slice[0].u_release: 'assert' failed.

A trace of tap 0's queue on seed 4 (a copy of the RTL with a print, outside the repository)
shows the cause. After the raise to 3 the queue holds, in order, the head with R 17036, an
entry with R 17037 from before the raise and an entry with R 17036 from after it. When ``T``
reaches 17036 the head and the last entry turn due together, while the entry between them
is not due. The mend of d9b8ee2 clears the timely flag only when an entry turns due behind a
head that is not due, so the last entry stays timely, fires two cycles later with ``T`` of
the cycle before at 17037, and the assertion fails. The block's behaviour is as documented
(the entry fires late and is counted in LATE); the check, and the definition of timely in
the specification, would need to look at every entry ahead of the one that turns due, not
only at the head.

Commit 9d2e7af does that: the flag is cleared for an entry that turns due while any entry
ahead of it is not due, and the definition in the specification (Release) says the same.
With it ``offsets`` passes on seeds 1 to 30, and all twelve design runs and nine extra runs
pass at the default seed (Verilator 5.046, the bench of this section).

Two more changes to the bench came with this round. ``offsets`` now marks the table indices
of the flows made during start-up, before the bank count was known, before it hands out
fresh indices. Without that, seeds 3 and 10 counted one eviction more in the model than in
the block: a new flow took the index of a start-up flow whose entry the sweep had retired
under the short window, which the model still held. And the tap clocks can now be parked
one at a time.

Not run: sign-off's own checks, coverage and mutants. The parent's RTL was run only for the
four changed runs.

Ninth round: mutant 28, the clear mark of tap 2
-----------------------------------------------

Run ``bench-12``: local runs with Verilator 5.046 on the RTL of 9d2e7af, the design's bench
built as in ``bench-10`` and sign-off's mutated netlist of ``bench-11`` built with the
harness's own Verilator command (4 jobs). Mutant 28 of ``bench-11`` holds bit 1 of tap 2's
clear mark ``T + 128`` at 0, and it survived both benches. When bit 1 of ``T`` is set, the
mark reads 2 low, so tap 2 allows a jump of 64 with its head at ``T + 127`` or ``T + 128``.
If ``T`` jumped in that cycle as well, the second jump takes it to or past the head. A
queued entry turns due only by its equality tests against ``T + 1`` and ``T + 2``, so the
head is never released, and tap 2 stops behind it.

``stall_recovery`` was written for this edge, but on this RTL it misses the phase of ``T``
that the mutant needs. A trace of the jumps (a copy of the bench with a print, outside the
repository) shows a head of its chain 127 or 128 above ``T`` in a jump four times on seed 1,
three times with ``T`` at 0 mod 4 and once at 1, where the mutant's mark is exact.

``stall`` now ends with a phase that aims at the edge for either parity of ``T``. After the
short-window sweep it sets the window back to 4,096 and hands out table indices again. Bank
1 gets the traffic of ``stall_recovery`` (records that fill the stream path, inserts that
spend its credits and a head that the stall refuses), now a task shared by
``stall_recovery``, ``catch_up`` and this phase. Tap 2 sends eight singles whose release
stamps are 2 mod 4 and 132 apart (196 where no tap edge gives the stamp). The stall lasts
until 300 cycles past the last of those stamps. On the catch-up ``T`` passes each head on a
step of two, at R or R + 1, steps once more and jumps, and then finds the next head 128
above it if ``T`` is even or 127 if it is odd, just inside the mark. Every link after the
first is a trial. The same trace on the design showed all seven at 128 with ``T`` at 2 mod 4
on seeds 1, 2 and 4, and at 127 with ``T`` at 3 mod 4 on seeds 3 and 5. Tap 2's ACCEPTED and
LATE must rise by exactly eight, and the run's counters are checked again at the end.

.. code-block:: text

   $ bench +verilator+seed+1 +test=stall +period_ns=0.888 +signoff_mutant=28
   ERROR 17642.668 ns [stall] tap 2 released 1 of its 8 chained descriptors after the stall,
         1 of them late, expected all late
   ERROR 18832.668 ns [stall] tap 2: ACCEPTED 1144 + DROPPED 1697, expected 2848 (plus up
         to 0 lost to resets)
   BENCH FAIL: 2 errors

The same run with ``+signoff_mutant=150`` (no mutant) passes. Seeds 1 to 5, with and
without ``+verilator+rand+reset+1``, give the same outcome, as does a copy of the RTL with
the fault put in by hand. On the design, ``stall`` passes on seeds 1 to 5, all twelve design
runs and nine extra runs pass at the default seed, and every run but ``stall`` prints the
same lines as before, line for line (``stall_recovery`` and ``catch_up`` included).

The design's runs were timed three times each, one build after the other, on the machine
shared with a layout build. The medians, in seconds of wall time:

=============  ======  =====  =============  ======  =====
Run            Before  After  Run            Before  After
=============  ======  =====  =============  ======  =====
workload       1.03    0.90   registers      0.95    0.93
latency        0.45    0.43   reset_all      1.59    1.47
contention     1.80    1.22   reset_core     1.23    1.41
flush          5.74    5.60   reset_mgmt     0.75    0.61
offsets        1.28    1.19   reset_tap      1.39    1.61
stall          0.69    0.92   wrap           0.89    0.82
=============  ======  =====  =============  ======  =====

The twelve took 17.8 s before and 17.1 s after (sums of medians), against the 40 s limit.
Only ``stall`` changed, from 8 to 13 us of simulated time, and the other differences come
from the load of the machine. On the netlist the run takes about 1 s, within the harness's
CPU limit of 19 s.

The phase relies on ``T`` stepping by two at each release, which needs every bank to keep
eight credits. A link reached with steps of one would not test the edge, and the phase does
not check that it was tested. Not run: sign-off's own checks, coverage and the rest of the
mutant draw.

Sign-off's function checks on the mended RTL
--------------------------------------------

Runs ``bench-11`` (commit 8bf9959) and ``bench-13`` (commit 01b6169, the ``make bench``
step of a local .ci/run in a clean work tree with an empty HOME), each ``signoff run
signoff/pie.toml --only lock,design,bench,coverage,mutants``:

=========  =====  ========  ====================  ===================  ======================
Run        Bench  Coverage  Mutants, all          Mutants, control     Survivors
=========  =====  ========  ====================  ===================  ======================
bench-11   pass   100% and  29 of 30 (90.0% by    18 of 20 (85.0% by   28, 103, 108
                  99.3%     the design's bench)   the design's bench)
bench-13   pass   100% and  30 of 30 (93.3% by    18 of 20 (85.0% by   103, 108
                  99.3%     the design's bench)   the design's bench)
=========  =====  ========  ====================  ===================  ======================

Both read ``bench_bank_rate`` = 0.5 from the contention run and a latency of 10 cycles.
Mutant 28 was new in the draw of the mended RTL and is caught since ``bench-12``. Mutants
103 and 108 are the two known gaps of the Sixth and Seventh rounds.

Tenth round: the bank rate over 200,000 cycles, and the hold states
-------------------------------------------------------------------

The bank-rate phase of the contention run counted records over 16,000 cycles after a
3,000-cycle fill, inside the 65,536 cycles that the sweep lead lasted, so it read 0.5000
while a saturated bank went on at 0.499 and at 7/16 in a flush pass. The phase now follows
the limit's definition. All four taps saturate one bank, and after the fill the bench
counts the descriptors that the bank takes in each of 200,000 cycles (each record, placed
at its op cycle, plus the insert that starts each chain again after a flush). It takes the
lowest count over every window of 16,384 cycles, each start cycle in turn, and the count
over a flush written at cycle 100,000, from the write's request to the STATUS read that
shows bit 1 clear, made an even number of cycles long. ``FIGURE bank_rate`` is the lowest
of these rates.

===========================  ====================  ==========================================
RTL                          FIGURE bank_rate      Detail
===========================  ====================  ==========================================
b0f53aa (sweep lead)         0.4386, run fails     flush pass 1,828 in 4,168 cycles; lowest
                                                   window 7,924 of 16,384 (it holds the pass);
                                                   before the flush 8,175 (0.4990)
3d30a5b (hold states)        0.5000                100,000 descriptors in 200,000 cycles,
                                                   lowest window 8,192, flush pass 57 in 114
===========================  ====================  ==========================================

The figures of cedc203, the first RTL with hold states, were the same. Counting records
alone would read the flush pass at 53 in 114 cycles on the new RTL, since
each of the four chains starts again with an insert, which gives no record. The op cadence
check found no break in the 200,000 cycles. The flush checks now expect STATUS bit 1 to
read 0, every flush write to step the epoch, and the latency trains to give 9 cycles, in a
flush too. ``flush`` also saturates one bank from three taps, writes four flushes, which
bring the epoch back to its value, and sends a signature from before them from the fourth
tap. It must give no record and count as an insert with EXPIRED rising by one. With the
flush's clear of the holds removed from a copy of the RTL, that check fails.

The contention run now takes 8.9 s in ``bench-14``, and the twelve runs, side by side,
end about 10 s after the binary is built, against about 2.4 s before. On the synthesized netlist (``gatesim-probe-1``) the
contention run took 20 to 23 s from each of its four starts.

Runs ``bench-14`` (commit c6e072d, RTL of 3d30a5b), ``signoff run signoff/pie.toml
--only lock,design,bench,coverage,mutants``:

=========  =====  ========  ====================  ===================  ======================
Run        Bench  Coverage  Mutants, all          Mutants, control     Survivors
=========  =====  ========  ====================  ===================  ======================
bench-14   pass   99.2% and 28 of 30 (86.7% by    17 of 20 (80.0% by   17, 19, 103, 107, 108
                  97.5%     the design's bench)   the design's bench)
=========  =====  ========  ====================  ===================  ======================

The draw moved with the RTL. Survivors 17, 19 and 108 lie in the hold states' age steps
(bit 2 of the tick count inverted, the flush clear inverted in an entry's low bit, and the
end of the steps' hold-back stuck at 0). An age step comes once per 5,242,880 cycles of the
release time, which no run of the twelve reaches within the bench's time. The bank-level
runs of ``make bank-stall`` reach them: their bad inputs force the steps off and the
hold-back on for good, which is what 19 and 108 do, and both fail there. Mutant 17 was not
simulated. Survivor 103 is the known gap of the Sixth round, and 107, in the release unit's
carry logic, differs only from a time of day of 2^34 cycles, as 108 did in ``bench-13``.

Late second sightings near the window's edge
--------------------------------------------

The extra run ``late_window`` sends 120 packets, each on a table entry of its own, through
tap 0 at offset 0 and then through tap 1 at offset 224, 288 to 408 cycles later, with a
window of 408 and nothing else on the taps. Each tap 1 descriptor reaches its release unit
about 170 cycles after its release time and is counted late, while the idle banks sweep in
every free slot. With the sweep's margin of 64 (the join bank of 2e5df81, in a scratch copy
of the RTL), the run lost 11, 14, 8, 10 and 9 of the 120 hops on seeds 1 to 5, with delays
from 315 to 406 cycles, and their second sightings were counted as inserts:

.. code-block:: text

   ERROR 4692.668 ns [late_window] 11 of 120 hops from tap 0 to tap 1 gave no record, window 408, tap 1 offset 224, delays 363 373 387 402 366 392 365 403 385 402 400
   INFO 5712.668 ns [late_window] accepted 122 122 5 2, dropped 0 0 0 0, late 120, matches 109, inserts 142, evictions 0, expired 142, records 109
   BENCH FAIL: 7 errors

With the margin of 256 (commit b68a7e8) every seed gave 120 records, LATE_1 rose by 120 and
the other taps stayed on time. Run ``bench-15`` (commit 36d5757, ``make bench``) ran it among
the extra runs:

=========  =====  ============  ====================  ===================  ======================
Run        Bench  Coverage      Mutants, all          Mutants, control     Survivors
=========  =====  ============  ====================  ===================  ======================
bench-15   pass   99.5% and     28 of 30 (86.7% by    17 of 20             17, 19, 103, 107, 108
                  98.2%         the design's bench)
=========  =====  ============  ====================  ===================  ======================

The seeds 1 to 5 were run by hand with Verilator in a scratch folder, on the bench of
36d5757 and the two copies of the RTL. The survivors are those of ``bench-14``.
