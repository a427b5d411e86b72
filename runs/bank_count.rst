Bank count and queue depth
==========================

Runs ``model-depth-1`` (cycle model, ``python3 model/queue_model.py --cases``),
``synth-n8-1`` and ``synth-n10-1`` (``flow/synth.tcl``, first synthesis of the whole
RTL at the slow corner).

The plan asked for eight banks with a 12-entry queue. The cycle model, with the credit
return latency and the guaranteed sweep slot in it, does not support that. Each case below
is 700,000 descriptors at the full offered load of 2.36 descriptors per core cycle. The
four sizing cases are uniform banks at +100 ppm, uniform banks at -100 ppm with offsets
spread up to 40 cycles, and every packet seen at all four taps 128 cycles apart at both
ppm extremes.

.. code-block:: text

   banks depth traffic  hop  ppm offsets  offered    late worst drops queue buffer
       8    12 uniform    0 +100 zero      700000     157    17     0    12     42
       8    12 quad     128 -100 zero      700000    1340    62     8    12     64
       8    16 quad     128 +100 spread    700000     368    58     0    16     43
       8    24 quad     128 +100 spread    700000       1     1     0    23     33
       8    28 quad     128 +100 spread    700000       0     0     0    23     32
      10    12 uniform    0 -100 spread    700000       0     0     0    11     32
      10    12 quad     128 -100 zero      700000       0     0     0    11     32

In ``model-depth-1`` the smallest depth with no late release and no drop in any sizing
case was none up to 32 at six banks, 28 at eight, and 12 at ten and at twelve. Under the
sweep rule of that time a saturated bank took 7 descriptors in 16 cycles, so six banks ran
at 90% of their capacity, and a late head stalls its whole tap. The sweep lead of d9b8ee2
changed these figures (see Sweep lead below). The choice of ten banks below was made on these figures.

The first synthesis gave these counts (cells include flops, buffers and ties):

===========  =====  =====  =======  ======
Run          Banks  Depth  Cells    Flops
===========  =====  =====  =======  ======
synth-n8-1       8     12  103,454  22,974
synth-n10-1     10     12  129,730  27,224
===========  =====  =====  =======  ======

Eight banks at depth 28 add about 16 x 114 queue bits per bank, roughly 36,000 cells on
top of ``synth-n8-1``, which is larger than ten banks at depth 12. Throughput comes
first, and among the counts that pass, ten banks are nearest the planned 50,000 cells.
We therefore set ``NUM_BANKS`` to 10 with ``QUEUE_DEPTH`` 12 (18 macros). Both runs are
far above the planned 50,000 cells. The bank queues hold their entries in flops whose
hold multiplexers cost about two cells a bit, which the next synthesis addresses.

Not checked here: the model's stress cases with two or four taps releasing the same
packet in one cycle are late at every depth and bank count, and the model's record path
ignores ``rec_tready`` stalls.

Sweep lead
----------

Runs ``model-depth-2`` (``python3 model/queue_model.py --banks 6 7 8 9 10 11 12 --depths 4 8
12 16 20 24 28 32 --cases --threads 4`` at seed 1, and ``--sizing-only`` at depth 12 for 8 to
12 banks at seeds 2 and 3) and ``bank-counts-1`` (``model/bank_counts.sh BUILD_DIR``, the
workload run of the RTL of d9b8ee2 at each count from 6 to 12 in Verilator 5.046, about a
minute of build per count at 4 jobs).

Commit d9b8ee2 replaced the fixed sweep slot after seven descriptor ops by a lead. A
saturated bank now takes 0.5 descriptor per cycle while its lead lasts and 511 per 1,024
cycles once it is spent. We brought the cycle model to this rule. Each bank keeps a lead
that starts at 64, rises by one in a sweep op's read cycle up to 64, and falls by one at
every multiple of 1,024 cycles, since the model's release time is its cycle. A waiting
descriptor gives its slot to the sweep only at an empty lead, and a due sweep op also loads
in the cycle that otherwise waits for the crossbar register. The model has no flush pass,
so the flush case (a sweep op after seven descriptor ops) is not in it, and
``DESCRIPTOR_RUN`` is gone.

For the long-run rate we ran a copy of the model in a build folder with one bank offered
the whole load, counting descriptor ops per 1,024 cycles (the model's own end check refuses
such a run, since that bank never drains). It read 512 per window for the first 63 windows
and 511 in each of the remaining 143, so 0.5 and then 0.499 per cycle, as the commit's unit
bench did. A second copy kept the lowest lead seen after each step. In no case at any count
did it fall below 63, so at the offered load no due sweep op ever took a descriptor's slot,
and the wait-cycle change never acted. The gain over ``model-depth-1`` comes from the rate
of 0.5 per cycle alone.

The table gives the four sizing cases at depth 12 (late / drops, summed), before the change
(the model of e0c74b7 run again with the same seeds) and now, and the workload run at seed
1. Worst is the lateness in core cycles now, and the clean depth is the smallest multiple of
4 up to 32 with no late release and no drop in the sizing cases now. Joined counts MATCHES
plus INSERTS over the whole workload run.

=====  ==================  ==============  =====  ===========  ======  =====  =======  =====
N      Model before        Model now       Worst  Clean depth  Joined  Late   Dropped  Bench
=====  ==================  ==============  =====  ===========  ======  =====  =======  =====
6      1,035,819 / 57,544  98,611 / 1,422  198    none         14,656  2,090  0        FAIL
7      47,378 / 1,103      2,181 / 0       46     24           14,656  73     0        FAIL
8      2,256 / 8           3 / 0           2      16           14,656  0      0        PASS
9      15 / 0              0 / 0           0      12           14,656  0      0        PASS
10     0 / 0               0 / 0           0      12           14,656  0      0        PASS
11     0 / 0               0 / 0           0      12           14,656  0      0        PASS
12     0 / 0               0 / 0           0      12           14,656  0      0        PASS
=====  ==================  ==============  =====  ===========  ======  =====  =======  =====

.. code-block:: text

   banks depth  offered   late worst drops queue buffer    late worst drops queue buffer
       8    12  2800000      3     2     0    11     32  177541   153   913    12     64
       9    12  2800000      0     0     0    10     32   99595   103   230    12     64
      10     8  2800000    188    13     0     8     38  254641   140   698     8     64
      10    12  2800000      0     0     0    10     32   54360   114   135    12     64

   N=7 joined 14656 late 73 dropped 0 throughput_gdps 2.6565 bench FAIL (exit 0)
   N=8 joined 14656 late 0 dropped 0 throughput_gdps 2.6565 bench PASS (exit 0)

Nine to twelve banks carry the offered load at depth 12 with none late or dropped, in the
model's sizing cases at seeds 1 to 3 and in the workload run at seeds 1 to 9. Eight banks are
clean in all nine workload runs, but the model gives 3, 61 and 25 late releases at seeds 1 to
3 (worst 2, 10 and 7 cycles). At seed 1 they vanish with a record FIFO of 8 or a stream of
four records a cycle (probe values, not design options), so they come from the record room
test, while six and seven banks stay late with either (about 40,700 and 732). Six banks are late in
eight of nine workload runs (628 to 2,795 late) and seven in three (73, 86 and 90). The
workload run is short (see below), so we take the model's verdict where the two differ.
Nine banks at depth 12 passed these runs as well; the longer runs below make them late, so
they are not a legal count.

Nine banks in longer runs
-------------------------

Probe ``bank-long-1`` ran a build with ``NUM_BANKS`` = 9 and ``QUEUE_DEPTH`` = 12, all else at
the RTL's defaults, for 40,000 core cycles after reset and the register set-up (about 94,000
descriptors), with all four taps sending one descriptor on every tap clock: the uniform sizing
cases (+100 ppm with all offsets 0, or -100 ppm with offsets 0, 13, 26 and 39 cycles;
signatures uniform random, 30% of packets seen again on another tap within 600 cycles) and the
case in which every packet is seen on all four taps 128 cycles apart. Its script is not in the
tree and it was not run again for this record.

- Uniform cases: 7 of 301 seeds released 52 to 112 descriptors late (``LATE_i`` the same
  count on every tap), none dropped, every hop record right and in order.
- Four-tap case: 1 of 150 seeds, 54 late.
- Ten banks: none late in 300 and 150 seeds of the same cases.

In one seed traced, 16 of 28 descriptors released within 12 cycles hashed to bank 8 (runs of
bank-8 packets on three taps that the offsets lined up, with tap 0's second sightings among
them). The bank takes one every second cycle, so its 12 credits ran out, tap 0's head was
refused once, and T stopped for every tap, so the 52 descriptors that fell due while T caught
up were released late. Such a burst comes about once in two million core cycles, about 2 ms at
full load, too rarely for the model's three seeds and the workload run's nine short seeds to
show. The design does what the specification says; the legal range now starts at ten banks.

At ten banks depth 8 is not clean (188 late, worst 13 cycles), so 12 is still the smallest
depth there. ``model/check_model.py --banks 10 --queue-depth 12``, as ``make model`` runs it,
passes unchanged: depth 12 clean, depth 8 late, package self-test 1,204 checks.

Before and after the change, at seed 1:

=====  ======  ==================  ====================================  ==========
N      RTL     Model late / drops  Workload joined / late / dropped      Throughput
=====  ======  ==================  ====================================  ==========
6      before  1,035,819 / 57,544  14,081 / 13,524 / 575 (see below)      2.5127
6      after   98,611 / 1,422      14,656 / 2,090 / 0                    2.6565
10     before  0 / 0               14,656 / 0 / 0                        2.6565
10     after   0 / 0               14,656 / 0 / 0                        2.6565
=====  ======  ==================  ====================================  ==========

The RTL before is the join bank of d9b8ee2's parent in a copy of the tree, with the rest of
the RTL and the bench as after. At six banks that run stopped at the bench's limit of 25
errors (2,857 ns, hop records that differ from the reference because late releases reorder
a flow's sightings), so its counters were never read. The figures in the table come from a
copy of the bench in the build folder with that limit lifted, which is not the design's
bench.

Not checked or open here:

- The workload run offers traffic for about 7,200 core cycles (862.7 to 7,248.6 ns) with
  random banks, so it never spends a lead. The lead's long-run rate rests on the model and on
  the commit's unit bench, which is not committed.
- The model has no flush pass and no stall, step or jump of the release time, and its record
  path still ignores ``rec_tready`` stalls.
- The workload run's throughput figure reads 2.6565 G/s at six banks with 2,090 late, as at
  ten. It counts joined descriptors, not timely ones, so only LATE and DROPPED show the
  misses.
- At six banks after the change the bench also reported three records of bank 5 out of
  release order, each a record of tap 2 after one with a release stamp one higher, in a run
  with 2,090 late releases. We did not trace whether those were the late descriptors.
- ``bank-counts-1`` used the work tree's bench, which held edits not yet committed outside
  ``test_workload``. The run is given ``+period_ns=0.888``, which the bench does not read;
  its core period is fixed at 0.888 ns.
- The stress cases are still late at depth 12 at every count (23,863 at twelve banks). At
  eleven and twelve banks they are clean from depth 32 and 28.
- The latency run was not part of these runs.

The op choice without a sweep lead
----------------------------------

Run ``model-depth-3`` (commit b2bc89b) brings the cycle model to the join bank of cedc203,
in which a sweep op takes only an idle slot and a saturated bank has no lead to spend. The
lead, its steps and the due sweep op are gone from the model. ``make model`` and the full
sizing run (the same command lines as ``model-depth-2``, seeds 1 to 3) print every line as
before, byte for byte, which matches the finding above that the lead never fell below 63 at
the offered load. The copy with one bank offered the whole load now reads 512 descriptor
ops in each of its 206 windows of 1,024 cycles (0.500000 per cycle, 33 sweep ops in idle
slots), against 512 in the first 63 and 511 in the other 143 before. The model has no hold
state, since no run of it reaches an age step, and ``check_model.py`` has no check of the
rate. Its depth checks were seen to fail on depths 8 and 16.
