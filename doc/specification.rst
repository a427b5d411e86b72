Path inference engine specification
===================================

The path inference engine (``pie``) follows InfiniBand packets through the fabric. Four
taps each deliver one header descriptor per word clock. The engine stamps every descriptor
with the time of day, reduces it to a 32-bit signature that no switch rewrites, holds it in
an elastic buffer and releases it exactly 64 core cycles after its cable-corrected stamp, so
the four taps reach the join in time order. A crossbar steers each released descriptor to
one of ``NUM_BANKS`` join banks by signature hash. A bank keeps a 256-entry table of
signatures still in flight. When a descriptor finds its own signature in the table, the
packet has made one more hop and the bank emits a 128-bit hop record. Records leave on a
256-bit AXI4-Stream, two per beat.

The block is one flat level in ASAP7, built for 1.125 GHz (SS, 0.63 V, 100 C). ``NUM_BANKS``
is 10 (legal from 10 to 12), with 12-entry bank queues and two-entry record FIFOs, so the block
holds 18 SRAM macros: 10 bank tables (``fakeram_256x128``) and 8 buffer halves
(``fakeregfile_64x64``). Section Bank count and queue depth gives the reason for ten banks.
Ports, bit layouts and registers are given in the interface specification. This document
gives the operation, the main sizes and margins, and the physical plan.

Units
-----

==========================  ======  =========  ================================================
Unit                        Copies  Domain     Contents
==========================  ======  =========  ================================================
``pie_tap_ingress``         4       tap        input register, signature, time-of-day
                                               synchronizer, Gray to binary stamp
``pie_elastic_buffer``      4       tap, core  two ``pie_sram_2c_64x64``, Gray pointers, drop
                                               counter, reset handshake
``pie_release``             4       core       prefetch queue of 4, cable offset, release
                                               compare, bank hash, request register, release
                                               register
``pie_release_time``        1       core       common release time of the four release
                                               units, its stop, step and jump (see Release)
``pie_time_of_day``         1       core       40-bit free-running counter and its
                                               registered Gray copy
``pie_crossbar``            1       core       credits per bank, crossbar register
``pie_join_bank``           N       core       bank queue, op pipeline on one
                                               ``pie_sram_1p_256x128``, read-word compare
                                               (``pie_join_compare``), sweep, record FIFO
``pie_record_builder``      1       core       select register and output register
``pie_regs``                1       mgmt and   register port, handshake, configuration,
                                    core       counters
==========================  ======  =========  ================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``pie_sram_1p_256x128``,
``pie_sram_2c_64x64``, ``pie_clock_gate``, ``pie_sync`` and ``pie_reset_sync``.

Normal operation
----------------

Ingress and stamp
~~~~~~~~~~~~~~~~~

A tap descriptor is taken at every tap clock edge where its valid bit is set. There is no
backpressure. The ingress pipeline runs in tap edges as follows.

=====  ==================================================================================
Edge   Action
=====  ==================================================================================
E-1    The tap's time-of-day synchronizer (first stage) samples the Gray bus.
E      The input register captures valid and descriptor at the pins.
E+1    Stage 1 forms the signature and flow fields and takes the synchronized Gray stamp.
       The descriptor is kept only if the enable bit is set and the buffer's tap side is
       out of clear.
E+2    Stage 2 converts the stamp to binary and forms the 128-bit buffer entry. A full
       buffer turns the write into a counted drop.
E+3    The entry is written into both SRAMs and the write pointer and its Gray copy
       advance.
=====  ==================================================================================

The signature is ``icrc ^ {psn, psn[23:16]} ^ {qp[15:0], qp[23:8]}``. The bank is
``(signature[15:0] * NUM_BANKS) >> 16``, which is uniform for every N, and the table index is
``signature[23:16]``.

Elastic buffer
~~~~~~~~~~~~~~

Each tap has a 64-entry buffer made of two 64x64 two-clock register files, entry bits
[63:0] in one and [127:64] in the other. Pointers are 7 bits (address and wrap bit), binary
inside each domain, and cross as Gray codes from one register into a two-flop synchronizer.
The tap side is full when it holds 64 entries against the synchronized read pointer. The
core side reads when the buffer is not empty and its release unit has room, and the data
arrives in the cycle after the read. The drop count is an 8-bit counter in the tap domain,
sent to the core as a Gray code and accumulated there into the 32-bit DROPPED counter.

A descriptor spends at most 64 core cycles (57 ns) between its stamp and its release, in
which a tap delivers at most 38 descriptors. This leaves 26 entries to absorb a stalled
release.

Release
~~~~~~~

Each release unit reads entries ahead into a prefetch queue of 4. For an entry with stamp
``s`` from tap ``i`` the release time is ``R = s - offset[i] + 64``, and the queue stores
``R - 64 = s - offset[i]`` in full (40 bits).

All four units judge their heads against one release time ``T``, kept in the core domain by
``pie_release_time``. The unit holds ``T - 64``, so every tap adds its offset as a plain
eight-bit number to compare a raw stamp. A head is held while ``(R - T) mod 2^40`` lies in
[1, 2^39), and is due otherwise. In normal operation ``T`` equals the time of day, so a head
is due exactly in the cycle in which ``tod == R``. A due head asks the crossbar for its
bank. If it is granted, it moves into the release register and is counted in ACCEPTED. If
it is refused, it stays and asks again in every later cycle.

The release time is shared because of the refused head. If each tap judged its head against
the time of day, the other taps would go on releasing younger descriptors while the refused
one waits. A packet seen at tap 3 and then at tap 0, with the tap 3 sighting stuck behind a
refused head, would then reach its bank from tap 0 first and be reported as a hop from tap 0
to tap 3 with a negative delay. So ``T`` stands still while a due head is refused, and
catches up with the time of day afterwards. In each cycle the first row that applies sets
the next ``T``.

=============================================================  ===========
Condition in the cycle                                         Next ``T``
=============================================================  ===========
a due head is refused, or a tap's head and the entry behind    ``T``
it are both due
every tap's lowest possible R was above ``T + 128`` in the     ``T + 64``
cycle before, and ``tod`` led ``T`` by at least 192 two
cycles before
``T < tod``, and every bank has at least eight credits         ``T + 2``
otherwise                                                      ``T + 1``
=============================================================  ===========

So ``T`` never passes the time of day. A tap releases at most one descriptor per cycle, so
``T`` waits while a tap has two due entries, and the tap keeps in step with the others. A
step of two makes two release times due at once. If the older one were refused while a
descriptor with the newer one was granted at another tap, the newer one would reach the join
first. A bank with eight credits keeps at least four after the grants of the cycle, and four
cover all four taps, so no head can be refused in the cycle after such a step. The crossbar
reports this as ``credits_spare``, from its credit registers alone.

The jump by 64 clears the stretch that a long stall leaves behind. ``T`` then lags by the
length of the stall, while the elastic buffers already hold descriptors stamped after it,
because those stamped during the stall were dropped. Stepping through that empty stretch by
two would keep every buffer full, and dropping, for about as long again. The lowest possible
R of a tap is the R of its head, since the stamps of one tap rise. A tap with nothing in
sight can only receive descriptors stamped at most 16 cycles ago (the longest pipeline from
stamp to head, see Pipeline from the tap pins to the release), so its bound is
``tod - 16 + 64 - offset``. An entry that is available in the buffer or being read into an
empty queue gives no bound, and blocks the jump for that cycle. A bound stays valid once it
is taken, so each unit registers its test against the clear mark ``T + 128``, and the jump
uses it in the next cycle. ``T`` rises by at most 64 in between, so the jump makes nothing
due. The head's R is compared in its low 24 bits. That is exact, because no pending R lies
more than a few hundred cycles below ``T``, and an R far above only reads as no bound. The
lag ``tod - T`` is subtracted in two 20-bit halves over two cycles, so the jump sees the lag
of two cycles before. A lead of 192 then keeps ``T + 64`` behind the time of day after two
more jumps. The idle bound is tested as ``lag - 192 > offset + 16`` on that lag, saturated at
511, which leaves room for the 256 that ``T`` can rise until a jump that uses the test
lands.

The decision is made one cycle ahead, so the request to the crossbar and its bank come from
registers. The advance of ``T`` depends on the grants and arrives late. So every release
unit, and ``pie_release_time`` itself, computes each register for both next values, ``T``
standing and ``T`` advanced, and stores both. The advance is registered too, and picks one
of each pair through a multiplexer at the start of the next cycle. Each release unit gets
both values of every pair of ``pie_release_time`` and picks with its own copy of the
registered advance, so the select stays local. The late signal thus drives only five
flops. Each queued entry keeps a due flag and a flag for ``R == T``, so it
needs only equality tests against ``T + 1`` and ``T + 2``, on the low 24 bits (see Release
compare bounds). Only the entry arriving from the buffer gets the full compare, on its raw
stamp against bases formed from registers, so no adder follows the buffer read.

A descriptor is counted in LATE when it fires in a cycle with ``tod > R``, for whatever
reason: a refused head, ``T`` behind the time of day, or an entry that reached its release
unit after ``T`` had passed its R because its offset is above the on-time limit. Since
``R <= T <= tod`` when it fires, it is on time exactly when ``R == T`` and ``T`` does not
lag. A refusal stops ``T`` for every tap, so each cycle it lasts makes the descriptors of
all taps that fall due in it late, not only the refused one. One tap releases at most one
descriptor per core cycle, against an arrival rate of 0.59 per core cycle.

We call a descriptor timely if it is still held when it enters the prefetch queue and does
not turn due behind an entry that is not due (as after an offset raise). Every
descriptor fires with ``R <= T``, and a timely one with ``R`` at least the ``T`` of the cycle
before, which RTL assertions check. So no timely descriptor is released in a later cycle
than a descriptor of another tap with a larger R. Descriptors released in one cycle enter a
bank in tap order. Their release stamps are equal, except after a step of two, where an R
one below can follow within the cycle. That is within the stamp uncertainty of one cycle
(see Stamp). Equal release stamps keep tap order while ``T`` equals the time of day, and
can come in either order while ``T`` catches up. When ``T`` steps from r - 1 to r + 1 and tap 0
holds entries at r and r + 1, tap 0 fires r while tap 1 fires its r + 1, and tap 0's r + 1
follows a cycle later. A refusal can split them as well. A descriptor
that was not timely is released at once and can follow younger ones.

Crossbar and credits
~~~~~~~~~~~~~~~~~~~~

The crossbar keeps the credits of each bank as a 12-bit thermometer code (one bit per queue
entry), starting full at ``QUEUE_DEPTH``. Tap ``i`` is granted in the cycle it asks if its
bank's credits exceed the number of lower taps granted to the same bank in that cycle, so
ties go to the lower tap. Credits fall by the grants and
rise by one for every entry that the bank takes out of its queue. Because a credit is taken
at the grant and returned only at the pop, the descriptors in the release register and the
crossbar register are counted, and a bank queue cannot overflow (an RTL assertion checks
it). The crossbar also tells the release time whether every bank has at least eight
credits, which allows a step of two (see Release). The crossbar
registers the four release registers once more (the crossbar register)
and broadcasts the four slots to every bank. Each bank gets its own four slot hits (valid
and addressed to that bank), decoded ahead of the crossbar register, because the hits open
the clock gates of the bank queue entries and a compare after the register left the gate
enables about 200 ps short at SS once the clock trees were built (run cts-dev-1).

Join bank
~~~~~~~~~

A bank queue takes up to four descriptors per cycle from the broadcast, in tap order. It is
built from four single-write sub-queues of ``QUEUE_DEPTH / 4`` entries, written and read in
rotation, so descriptors leave in release cycle order and then tap order.

The table is accessed by two-cycle operations. An op is loaded into the op register at edge
E, the SRAM reads at E+1, the compare runs in the following cycle and the updated entry is
written at E+2, when the next op may load. The new entry and the record fields are built in
the op register, so only the match decision and the hop count wait for the read data. At
each free slot the bank loads a descriptor op if its queue holds one and the records that
may still come fit in the record FIFO. The record register counts as one more place, so a
descriptor op loads only if the FIFO count, plus one if the record register holds a record,
plus one if an op is in its write cycle, is at most ``RECORD_DEPTH``. A head that waits for
record room loads in the first free slot after the room returns. The bank loads a sweep op
only in an idle slot, when the queue is empty and the crossbar register holds no descriptor
for this bank, so an uncontended descriptor is never delayed by the sweep. A sweep op thus
never takes a slot that a descriptor could use, and a bank whose queue never runs empty
takes one descriptor every second cycle for as long as that lasts.

The sweep keeps the table tidy in idle slots, but it cannot bound the ages in a saturated
bank, which has no idle slot. Every entry therefore has a two-bit hold state in flops. A
descriptor op's write sets it to fresh, and it runs out at the third age step after that
write. The age step comes once per 5 x 2^20 = 5,242,880 cycles of the release time ``T``,
counted as crossings of multiples of 2^20 by the sweep's time (``T`` of two cycles before,
which rises by at most 64 a cycle and so flips bit 20 once at each crossing). A flush and a
core reset run out every hold at once. The state of the op's entry is read in the op's
read cycle, after the write of the op before, and an entry whose hold has run out is never
live. Each group of 64 hold states has its own clock gate, opened by a write to one of its
entries, an age step, a flush or a reset.

A long ``rec_tready`` stall with idle taps lets ``T`` run on while descriptors wait in the
bank queue for record room, and the entries that they will match must stay held. So once a
head has waited for record room for 1,024 cycles in a row, the bank holds the age steps
back. It counts the steps that fall due, up to three, which run out every hold. After the
wait it takes them, one a cycle, as soon as the descriptors queued at the end of the wait
have loaded or the queue has run empty, and no descriptor op loads until it has taken them.
A held-back step is thus taken later, never lost.

A descriptor op with release stamp R and tap T reads the entry at its index and decides as
follows, with ``age = (R - last) mod 2^24``. The compare of the read word is its own module,
``pie_join_compare``, with both bounds of the age interval computed ahead.

=========  ==================================================================================
Term       Rule
=========  ==================================================================================
live       valid, hold not run out, epoch equal to the current epoch, and ``age <= window``
match      live and tag equal to the signature
write      always: valid, tag, flow, last tap T, last stamp R, current epoch, and hop count
           ``min(hop + 1, 255)`` on a match or 0 otherwise
record     on a match, with hop index ``min(hop + 1, 255)``, from tap = the entry's last tap,
           to tap T, delay = age
events     match, or insert, plus eviction if the entry was live with another tag, or
           expired if it was valid and not live
=========  ==================================================================================

A sweep op reads the entry at the sweep pointer and advances the pointer. It measures age
from a reference ``S``, which is the R of the bank queue's head while the queue holds a
descriptor, and otherwise the release time ``T`` (see Release) of two cycles before. With
``a = (S - last) mod 2^24``, it retires the entry (writes all zero, counted as expired) if
the entry is valid and its hold has run out, it carries an old epoch or it has
``window + 256 < a < 3 * 2^22``. An age of ``3 * 2^22`` or more is a last stamp up to 2^22
ahead of ``S``, which counts as young. The margin of 256 and both bounds are derived in
Window and age test. After a core reset every
bank writes all 256 entries to zero, one per cycle, and then reports ready.

The time of day would be the wrong reference. A descriptor can wait in a bank queue through
a ``rec_tready`` stall, or be released long after its R while ``T`` catches up, and the entry
it is to match must still be there when it is joined. ``S`` stands still while the queue
head waits, and follows ``T`` otherwise, so such a wait ages no entry.

Records and stream
~~~~~~~~~~~~~~~~~~

A match loads the bank's record register, which moves into a record FIFO of
``RECORD_DEPTH`` = 2. The record builder takes up to two records per cycle from the bank
FIFOs in round-robin order into its select register, and from there into the output
register that drives the stream. It never waits for a second record, and ``rec_tkeep``
marks a beat that carries one. Records of one bank leave in that bank's order. The order
between banks is free. As a beat enters the output register, the time-of-day adjustment is
added to the release stamp of each of its records (see Time-of-day load).

Registers
~~~~~~~~~

The register port is a four-phase handshake on ``mgmt_clk``. Configuration and counters
live in the core domain, and each access crosses into the core and back through one
request and acknowledge pair, with address, data and read data held in registers while the
bits cross. The map and field rules are in the interface specification, section Register
map.

Sizes and margins
-----------------

Register inventory
~~~~~~~~~~~~~~~~~~

This inventory is the plan, counted before the first synthesis from the field widths of the
RTL at N = 8 and ``QUEUE_DEPTH`` = 12. The 16 opcode and reserved bits of the tap input
register are never used and are left out.

.. list-table::
   :header-rows: 1
   :widths: 18 58 12 12

   * - Unit
     - Registers
     - Per copy
     - Total
   * - tap ingress (4)
     - input 113, time-of-day synchronizer 2 x 40, enable synchronizer 2, stage 1 129, stage 2 129, local reset 1
     - 454
     - 1,816
   * - elastic buffer (4)
     - pointers 4 x 7, Gray pointer synchronizers 2 x 14, drop count and Gray copy 16, drop synchronizer 16, handshake bits and their synchronizers 12, local resets 2
     - 102
     - 408
   * - release (4)
     - prefetch 4 x (128 + 4), release register 120, offset and compare base 119, queue control and head flags 10, local reset 1
     - 778
     - 3,112
   * - time of day
     - counter 40, Gray copy 40, local reset 1
     - 81
     - 81
   * - crossbar
     - crossbar register 4 x (114 + 4 + 1) = 476, credits 8 x 4, local reset 1
     - 509
     - 509
   * - join bank (8)
     - queue 12 x 114 = 1,368, queue pointers 28, op register and phase flags 130, window bound 25, sweep pointer, sweep reference and run count 35, record register 129, record FIFO 2 x 128 + 6, events 5, hold states 2 x 256 = 512, age steps and their hold-back 24, local reset 1
     - 2,519
     - 20,152
   * - record builder
     - output register 258 (the 289 bits of data, keep and valid, with ``rec_tkeep`` driven from one bit), select register 258, round-robin mask 8, local reset 1
     - 525
     - 525
   * - register block
     - counters 17 x 32 = 544, configuration and time-of-day registers 110, handshake and held access 164, event and drop-count stages 177
     - 995
     - 995
   * - reset synchronizers (6)
     - 2 each
     - 2
     - 12
   * - **total**
     -
     -
     - 27,610

By domain this is 25,498 flops in the core, 507 in each tap and 84 in the management
domain.

Cell budget
~~~~~~~~~~~

This is the pre-synthesis budget at N = 8, kept as the plan. The synthesized counts follow it
in section Synthesized size. Logic is estimated from the structure. ASAP7 has no enable flop,
so every register loaded under a condition costs a multiplexer, and the bank queues (1,368
enable multiplexers, the slot multiplexers and the 12-to-1 read multiplexer) dominate. Every
SRAM input needs about 50 ps of hold at every corner, because the macros have one typical
view with a 50 ps hold time. With a flop's 30 ps clock to output at FF, the 8 ps hold
uncertainty and the local skew to the macro clock pin, we budget two ``HB4xp67`` cells
(about 30 ps each at FF) per input. The SRAM inputs are 138 per bank macro (address 8,
data 128, write and enable) and 78 per register file (two addresses, two enables and 64
data bits, with the write mask tied high), 1,728 in all. The logic of the hold states, 2,160
cells a bank, is taken from synthesis (run ``synth-n10-8``), since they came after the first
budget.

====================  =======  =======  ============  =======
Unit (copies)         Flops    Logic    Hold buffers  Cells
====================  =======  =======  ============  =======
tap ingress (4)       1,816    1,600    0             3,416
elastic buffer (4)    408      600      1,248         2,256
release (4)           3,112    4,200    0             7,312
time of day           81       150      0             231
crossbar              509      300      0             809
join bank (8)         20,152   51,680   2,208         74,040
record builder        525      1,600    0             2,125
register block        995      2,200    0             3,195
synchronizers         12       0        0             12
clock gates                                           21
**total**             27,610   62,330   3,456         93,417
====================  =======  =======  ============  =======

A bank costs about 6,570 cells with its hold buffers, so N = 6 gives about 58,800 cells and
N = 12 about 98,200 at the same queue depth. The budget is well above the planned 50,000
cells at N = 8. Because the bank count is chosen on throughput first and on size second,
this does not change N, but it sets the outline below. The hold buffer figure rests on the
macros' typical-only view and is an estimate.

Synthesized size
~~~~~~~~~~~~~~~~

Synthesis at ten banks came to 129,730 cells with 27,224 flops in run ``synth-n10-1``. Run
``synth-n10-2`` (commit 7f6e516) gives each queue and FIFO entry its own clock gate (see
Clocking) and maps the adders to a carry tree, and comes to 94,163 cells with 27,806 flops
and an SLVT share of 4.6%. This is about twice the planned 50,000 cells, and above the
budget's 85,000 for ten banks (see Bank count and queue depth). The counts include no hold
buffers, which come after the clock tree.

============================  ======  ======  ============
Unit (copies)                 Cells   Flops   Budget cells
============================  ======  ======  ============
``pie_join_bank`` (10)        66,122  19,800  65,690
``pie_release`` (4)           11,114  3,320   7,312
``pie_record_builder``        4,695   785     2,125
``pie_regs``                  4,384   999     3,195
``pie_tap_ingress`` (4)       4,032   1,816   3,416
``pie_crossbar``              2,061   597     809
``pie_elastic_buffer`` (4)    1,348   396     2,256
``pie_time_of_day``           368     81      231
``pie_reset_sync`` (6)        30      12      12
============================  ======  ======  ============

The units add up to 94,154 cells, and the top level holds the other 9. The budget column is
the plan above with its hold buffers, and its bank line is scaled to ten banks. The banks
and the release units are the largest parts. A release unit stores the full release stamp
of each prefetch entry, and the crossbar's credits are thermometer codes, which is why both
exceed the plan's flops. The elastic buffer is below its budget because its hold buffers
are not in synthesis.

The current RTL, with the hold states of the table entries (see Join bank), synthesizes to
125,120 cells with 32,785 flops and an SLVT share of 7.3% (run ``synth-n10-8``). The ten
banks take 93,059 of these cells, 9,306 each, which is 2,674 a bank more than without the
hold states, 514 of them flops.

Planned size
~~~~~~~~~~~~

The planned size of the block is the synthesis of the frozen RTL at ten banks, 97,587 cells
(run ``place-n10-6``, RTL of bfdfaba). The plan's 50,000 cells came before the bank count,
and the bank count is set by throughput (see Bank count and queue depth). The figure is
made up as follows. The ten banks at depth 12 take 66,122 cells at 6,612 each, the four
release units 11,114, and the other units with the top level 16,927 (the table above,
``synth-n10-2``, 94,163 in all). The RTL changes after that run, the slot hits decoded ahead
of the crossbar register and the second review's fixes, added 3,424 cells. The figure counts no clock tree, balance or hold buffers, which come
after the tree and are reported with each pass as their own figures. The size check allows
half as much again over the planned count.

Bank count and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank queues absorb bursts to one bank, and their depth comes from a cycle-level model
of the release units, the crossbar with its credits, the bank queues and op slots (with the
sweep rule and the record room test) and the record builder. A credit returns in the cycle
after the pop that frees it. Each case offers 700,000 descriptors at the full load of 2.36
descriptors per core cycle. The sizing cases are uniform traffic (at +100 ppm with zero
offsets, and at -100 ppm with offsets spread up to 40 cycles) and traffic in which every
packet is seen on all four taps 128 cycles apart (at both tolerances). Two stress cases, in
which every sighting of a packet is released in the same cycle on two or four taps, are
reported apart because no real path through a switch gives them. They are late at every
depth and bank count. Run ``model-depth-2`` (``python3 model/queue_model.py``) gives the
sizing cases at depth 12 as follows, next to the testbench's workload run of the RTL at
each count (run ``bank-counts-1``, ``model/bank_counts.sh``).

=====  ===================  =====  ===========  ===================
N      Model late / drops   Worst  Clean depth  Workload late / drop
=====  ===================  =====  ===========  ===================
6      98,611 / 1,422       198    none to 32   2,090 / 0
7      2,181 / 0            46     24           73 / 0
8      3 / 0                2      16           0 / 0
9      0 / 0                0      12           0 / 0
10     0 / 0                0      12           0 / 0
11     0 / 0                0      12           0 / 0
12     0 / 0                0      12           0 / 0
=====  ===================  =====  ===========  ===================

Late and dropped descriptors are summed over the four sizing cases at seed 1, worst lateness
is in core cycles, and the clean depth is the smallest multiple of 4 with none late or
dropped. Ten to twelve banks carry the offered load at depth 12 with none late or dropped,
in the model at seeds 1 to 3 and in the workload run at seeds 1 to 9, so ``NUM_BANKS`` is
legal from 10 to 12. Nine banks are clean in those short runs but make some descriptors late
in longer ones: a burst of heads to one bank spends its 12 credits, the refusal stops T for
every tap (section Release), and some fifty descriptors that fall due meanwhile are released
late, about once in two million core cycles (probe ``bank-long-1``: 7 of 301 seeds of the
uniform sizing cases and 1 of 150 of the four-tap case late in 40,000-cycle runs, 52 to 112
descriptors each; none at ten banks in 300 and 150 seeds). Eight banks are clean in the
workload run but not in the model (3, 61 and 25 late at seeds 1 to 3), where the record room
test holds a few heads. At N = 6 the banks run at 79% of their capacity and a late head
stalls its whole tap. At ten banks depth 8 gives 188 late descriptors, so 12 is the smallest
depth there.

The count was chosen by size among the counts that passed under the earlier sweep rule,
which gave one op in eight to the sweep at saturation (``model-depth-1``: clean depth none up
to 32 at N = 6, 28 at N = 8, and 12 at N = 10 and N = 12).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - N
     - Depth
     - Cells (budget)
     - Core at 52%
   * - 8
     - 28
     - about 103,000
     - about 289 x 223 um
   * - 10
     - 12
     - about 85,000
     - about 281 x 217 um
   * - 12
     - 12
     - about 98,000
     - about 304 x 234 um

The cell figures in this table are the plan. Synthesis gave 103,454 cells at N = 8 with
depth 12 (``synth-n8-1``) and 129,730 at N = 10 with depth 12 (``synth-n10-1``). At N = 8
the 16 extra entries of each queue cost 114 flops each with their hold multiplexers, about
36,000 cells on top of ``synth-n8-1``, which is more than ten banks at depth 12. Throughput
comes first, and among the counts that passed ten banks were the nearest to 50,000 cells.
``NUM_BANKS`` is therefore 10 with ``QUEUE_DEPTH`` 12, which is also the RTL's default. The
entry clock gates then brought the ten banks to 94,163 cells (``synth-n10-2``, see
Synthesized size). The model takes the pipeline from the tap pins to the head one tap edge
and one core cycle longer than the RTL does, which errs on the late side.

Pipeline from the tap pins to the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write pointer's Gray copy advances at tap edge E+3. The core side sees the entry after
two synchronizer stages, reads it and registers the head decision, as follows.

=====  ======================================================================
Edge   Action (core clock)
=====  ======================================================================
c      the write pointer reaches synchronizer stage 1 (first edge after it arrives)
c+1    stage 2, the entry is available and the read is requested in this cycle
c+2    SRAM read, data in the following cycle
c+3    head decision registered, the head may fire in this cycle
R+1    release register (for a head due at R)
=====  ======================================================================

Measure time in core cycles, take ``f`` as the phase of tap edge E-1 within its core cycle,
P = 1.6943 core cycles as the slowest tap period, ``w`` as the delay of the write pointer
from its register to the synchronizer, ``m`` = 1 when stage 1 misses the change, and ``u``
= 1 when the stamp is sampled one lower (see Stamp). The pipeline from stamp to the first
cycle in which the head can fire is

``L = floor(f + 4P + w) + 5 + m + u``.

In RTL simulation ``w``, ``m`` and ``u`` are 0, and ``floor(f + 6.777)`` is 6 or 7, so L is
11 or 12. On silicon ``w`` is at most one tap period (1.694 cycles, the crossing bound), so
``floor(f + 6.777 + 1.694)`` is at most 9 and L is at most 16. The best case is 11.

A head fires on time if it reaches the head no later than R, that is if
``offset <= 64 - L``. The largest offset that is always on time is therefore
**64 - 16 = 48 core cycles** (42.7 ns, about 8.5 m of cable). In RTL simulation offsets up
to 52 are always on time, 53 depends on the phase and 54 or more is always late. On silicon
offsets from 49 to 53 are on time for some phases only, and 54 or more are always late.

Earlier entries of the same tap do not delay a new one. Stamps of one tap strictly increase
(see Stamp), so the entries ahead have smaller release times. When a head leaves at R0, its
place is refilled by edge R0+3, while the entry four places behind is due no earlier than
R0+5.

Stamp
~~~~~

Stamps are taken from ``tod``, a 40-bit count of core cycles in the core domain that runs
freely from core reset and is never loaded (see Time-of-day load). Its Gray code is
registered once and synchronized in each tap region. The stamp of a descriptor captured at
tap edge E is therefore the Gray value sampled at edge E-1, and in RTL simulation it is
exactly

``stamp = tod(t[E-1]) - 1``,

where ``tod(t)`` is the count in the core cycle that contains ``t`` (the value before the
edge if a core edge falls exactly on ``t``). Counted from the capture edge E, the stamp lags
the count by 2 or 3 core cycles.

On silicon the sample can also be one lower, because the Gray bus may be caught while it
changes. Every bit arrives within one core period of its launching edge, so the sample is
the value of the last core edge or of the edge before it. The stamp uncertainty is one core
cycle, and the lag from the capture edge is 2 to 4 cycles. The bit-to-bit spread limit
(400 ps) also keeps the stamps of one tap strictly increasing: two samples 1,505 ps apart can
both be ambiguous only if the spread and the synchronizer aperture exceed
1,505 - 888 = 617 ps.

The testbench must accept, for every descriptor, the stamp above or one lower. A record
carries its release stamp R[23:0] plus the time-of-day adjustment, which only a load
changes, so the testbench learns from it which stamp was taken and checks the delay field
exactly against the release stamps it has seen for that signature.
Two descriptors from different taps whose release stamps may differ by one can be joined in
either order.

Window and age test
~~~~~~~~~~~~~~~~~~~

The table stores the low 24 bits of the last release stamp, and WINDOW is a 23-bit field, so
``window <= 2^23 - 1`` = 8,388,607 cycles (7.46 ms). The reset value is 2^20 cycles
(0.93 ms).

The sweep visits every entry once per pass of 256 sweep ops, which takes 512 cycles in an
idle bank. A loaded bank gives the sweep only the slots that no descriptor can use, so in a
saturated bank the sweep stops, and the hold states bound the ages instead. Let ``P`` be
the age period of 5,242,880 cycles of ``T`` (4.66 ms with ``T`` on the time of day). A hold
runs out at the third age step after its entry's write. That step falls due more than
``2P - 64`` and at most ``3P + 128`` cycles of the sweep's time after the write, since a
jump of 64 can cross a multiple of 2^20 in the write's cycle, and a write wins over a step
in the same cycle. A step held back by a long wait is taken after the wait.

The sweep must never retire an entry that a descriptor still to come would find live. Take a
timely descriptor (see Release) that fires in cycle m. It turned due when ``T`` stepped past
its R by at most two, and ``T`` stood still until it fired, so its R is at least
``T(m) - 1``. If the queue is empty when a sweep op loads in cycle n, every descriptor not
yet in the queue was released in cycle n - 2 or later (crossbar register, release register,
or later still), and ``T`` never falls, so its R is at least ``T(n-2) - 1 = S - 1``. If the
queue holds a head, every descriptor behind it or still to come was released no earlier than
the head, so again its R is at least ``S - 1``. A descriptor that fires with ``R = T - d``
has R at least ``S - d``. The sweep retires only entries with ``a > window + 256``, and such
a descriptor would see an age ``R - last`` above the window for every d up to 256, so it
would not find the entry live either. Timely descriptors need a margin of one, and ties of
equal R none. A descriptor whose offset is above the on-time limit fires up to 207 cycles
after its R at an offset of 255, the largest that the OFFSET field holds (203 in RTL
simulation, see Release compare bounds). The margin of 256 covers that, so such a
descriptor still finds its entry when its bank sweeps in every free slot.

A last stamp is the R of a descriptor already joined, so it is at most ``T``. It lies above
``S`` by at most the two cycles of ``T`` that ``S`` trails, up to 128 with two jumps, or by
the lateness of a late head. Both are far below 2^22, so every age of ``3 * 2^22`` or more
is young.

A hold state must not run out on an entry that a descriptor still to come would find live.
Take a descriptor that fires with ``R = T - d`` and whose op reads an entry written with
stamp ``last``. Its hold has run out only if more than ``2P - 64`` of the sweep's time has
passed since the write, and the sweep's time trails ``T`` by at most 128, so ``T`` at the
op lies more than ``2P - 192`` above ``last``. Between firing and its op the descriptor
waits for at most ``QUEUE_DEPTH`` op loads ahead of it. A wait for record room of 1,024
cycles or more holds the steps back until the descriptors queued then have loaded, so only
the shorter waits count, at most 13 of under 1,024 cycles, plus 30 cycles of op slots and
pipeline. ``T`` rises by at most 64 a cycle, so it rises by less than
``64 * (13 * 1,024 + 30)`` = 853,888 in the time that counts. The age ``R - last`` is then
above ``2P - 854,080 - d``, which exceeds the largest window, 2^23 - 1, for every d below
1,243,073 cycles (1.10 ms). In normal operation d is at most 207 (203 in RTL simulation),
from an offset of 255.

The 24-bit age of a descriptor op gives the right decision for every held entry whose true
age ``R - last`` is below 2^24. A hold runs out at most ``3P + 128`` of the sweep's time
after the write, counting no time that a wait holds the steps back, and an op that loads
after such a wait finds the held-back steps taken. By the same steps as above the true age
of a held entry is then below ``3P + 854,144`` plus the lateness of the descriptor that
wrote it, which stays below 2^24 = 16,777,216 for a writer's lateness up to 194,432 cycles
(0.17 ms). The descriptors that a long wait holds carry stamps from before it, so their own
ages count no time of the wait. With ``T`` on the time of day and ``rec_tready`` high, as in
normal operation, no entry stays valid for more than ``3P + 2,048`` cycles after its write,
and in an idle bank, where the sweep retires it first, for no more than
``window + 256 + 512`` beyond its age.

A descriptor released late can carry an R below the stored stamp. Its negative age reads as
at least ``2^24 - lateness``, which is above every legal window for lateness under 2^23
cycles, so such a descriptor never matches and replaces the entry as expired. Only a
descriptor held more than 2^23 cycles (7.5 ms) behind a stalled stream can alias.

Latency
~~~~~~~

With ``tod == R`` in cycle n and no contention, a descriptor moves as follows.

=======  =====================================================
Cycle    Stage
=======  =====================================================
n        release compare, grant
n+1      release register
n+2      crossbar register
n+3      bank queue
n+4      op register
n+5      SRAM read edge, compare in this cycle
n+6      table write, record register
n+7      record FIFO
n+8      select register
n+9      output register, beat on the port
=======  =====================================================

The latency figure is the time of day in the cycle the beat is first presented minus R. It
is 9 cycles, since no sweep op ever delays a descriptor that could load. The target is 10,
so the margin is one cycle. In run ``bench-14`` a train of one signature every third cycle
gave 9 cycles, in a flush too. The latency run's figure is 10 cycles, from a record whose
descriptor reached its bank one cycle after another descriptor of the same bank, which is
contention.

Throughput
~~~~~~~~~~

The offered load is 4 x 664.0625 MHz = 2.656 G descriptors/s, which is 2.361 per core cycle.
The banks must sustain 0.5 descriptor per bank per core cycle. A bank whose queue never runs
empty takes one descriptor every second cycle, 0.5 per cycle, for as long as that lasts,
flushes included, since no sweep op takes a slot that a descriptor could use (see Join
bank). The testbench's bank-rate figure is the lowest rate of one bank over every window of
16,384 cycles in 200,000 cycles of such saturation, and over a flush written during it.

=====  ===================  ======================  ==============
N      Load per bank        Bank capacity (0.5)     Utilization
=====  ===================  ======================  ==============
6      0.394 per cycle      3.38 G/s in all         79%
8      0.295 per cycle      4.50 G/s in all         59%
10     0.236 per cycle      5.63 G/s in all         47%
12     0.197 per cycle      6.75 G/s in all         39%
=====  ===================  ======================  ==============

Average load is not the limit. Bursts to one bank are, and they are absorbed by the bank
queues (see Bank count and queue depth). At most three of every four sightings of a packet
can match, so records come at up to 1.77 per core cycle against the stream's 2.0 (2.25 G
records/s). Run ``bench-2`` joined 2.6565 G descriptors/s in its workload run with no late
and no dropped descriptor.

Special cases
-------------

Epoch and flush
~~~~~~~~~~~~~~~

A flush advances the 2-bit epoch and runs out the hold state of every table entry (see Join
bank), both in the core cycle after the write reaches the core and before the port
acknowledges it. So STATUS bit 1 (flush busy) always reads 0, and every flush write takes
effect. A match needs a held entry of the current epoch, so old entries stop matching in the
first descriptor op loaded after the flush. They are retired, and counted in EXPIRED, by the
next op that reads them, which in an idle bank is the sweep within 512 cycles.

The epoch is taken when an op is loaded, not at the release. A descriptor released before
the flush but still in a bank queue when the flush reaches the core is joined in the new
epoch. With ``rec_tready`` high and no late release a descriptor waits in its queue for
at most ``2 * QUEUE_DEPTH + 6`` = 30 cycles, and the write reaches the core at most 16
cycles after ``reg_req``. So the testbench can rely on this: no record joins two descriptors
whose release cycles lie on either side of a whole flush, from 64 cycles before the flush
write's ``reg_req`` to the first STATUS read after it that shows flush busy clear. The write
takes effect in the core before the port acknowledges it (about five management cycles
before ``reg_ack`` rises in RTL simulation), so the span starts at the request, not at
the acknowledge.

An epoch value cannot come back to life. An entry is held only after a descriptor op has
written it, and every flush runs out every hold, so an entry written before a flush never
matches after it, even when four flushes have brought its epoch value back. An op loaded
just before a flush still writes the old epoch, and that entry stays unmatched until the
next flush runs out its hold.

Release compare bounds
~~~~~~~~~~~~~~~~~~~~~~

A head is held while ``(R - T) mod 2^40`` lies in [1, 2^39). A stamp lags the time of day
by at least two cycles, so R never exceeds ``tod + 62``, and a head is held for at most 62
cycles plus the lag ``tod - T``. The lag grows only while ``T`` stands, and ``T`` stands only
while some tap has a due head, either refused or with a due entry behind it. That head asks
in every cycle and fires as soon as its bank has a credit, so ``T`` stops for good only while
the stream is stalled. An entry that turns due behind a head that is not due, as after an
offset change in mid-traffic, does not stop ``T``, because ``T`` would then wait one short
of the head's R for ever. Once the stall ends, the lag falls by 63 per cycle across release
times that no tap holds (jumps of 64, which need a lag of at least 192), and by one for each
step of two through the rest. A step is lost while a bank has fewer than eight credits
(``T`` then rises by one), and a step that makes two entries of one tap due is followed by
a cycle in which ``T`` stands, so at full load the lag falls by much less than one per
cycle.

The entry arriving from the buffer is judged on all 40 bits, which is exact while the lag
stays below 2^39 - 64 cycles. A queued entry is held until ``T + 1`` or ``T + 2`` equals
its R, and the unit compares only the low 24 bits, since a held entry lies at most the lag
plus 62 above ``T``. The test is therefore exact while the lag stays below 2^23 - 64
cycles (7.5 ms). After a longer stall a queued entry can turn due early and be released
out of order. After the 2^40 wrap of the time of day (977 s) the modular difference is
still correct, so no wrap can hold a head until its release time comes round again.

A long ``rec_tready`` stall backs up through the bank record FIFOs, the bank queues and the
credits into the release units and the elastic buffers, which then drop and count, and
``T`` stands with the refused heads. Sweep ops continue during the stall, since they produce
no records, but they measure age from ``S``, which stands too, so they retire nothing that a
waiting descriptor may still match (see Join bank). The hold states step on ``T`` and stand
as well.

The rates above bound every wait. After ``rec_tready`` has been low for S cycles, the lag is
at most S plus the few cycles in which the banks drain and the refused heads fire, and after
that it grows again only through new refusals. While every step counts (every bank keeps
eight credits and no tap holds both release times of a step), the lag falls by at least one
per cycle, so descriptors are released on time again at most S plus a few cycles after the
drain. When the stall has filled the buffers, the jumps cross the stretch of dropped
descriptors in about S/63 cycles, and only the release times of the held descriptors and the
last 255 of the lag are left to the steps of two. Lost steps and standing cycles stretch
these over more cycles. A descriptor that is late on arrival (offset above 53) is due as it
arrives from the buffer and, without contention, fires in the next cycle, L + offset - 64
cycles after its R. Once ``rec_tready`` stays high, every descriptor fires at most the lag
of that cycle after its R (or L + offset - 64 if it was late on arrival), and its record
follows after the latency (see Latency) and its wait in the bank queue. No record of a
timely descriptor therefore reaches the stream more than S plus a few tens of cycles after
its R.

Time-of-day load
~~~~~~~~~~~~~~~~

A load never changes ``tod``. Loading the count itself would jump its Gray bus by many bits
in one cycle, so a tap edge during the change could take a mixture of old and new bits as a
stamp. It would also leave two time bases in the buffers and tables. A packet stored just
before a backward load and seen again after it would show a delay near minus the jump, and a
forward load would make live entries look expired. Instead the register block keeps a 40-bit
adjustment, and the engine reports ``tod + adjustment`` (mod 2^40) wherever it gives
absolute time, which is in the TOD_LO and TOD_HI reads and in the release stamp field of
each record. Stamps, release, the age test, the sweep and the delay field all stay on
``tod``, so a load needs no idle taps and disturbs no traffic.

The load pulse sets the adjustment to ``{TOD_LOAD_HI, TOD_LOAD_LO} + ~tod``, which is the
loaded value minus ``tod + 1``, so the reported time equals the loaded value in the next
cycle, as a loaded counter would have shown it. For example, with ``tod`` at 2,000,000 a
load of 1,000,000 sets the adjustment to -1,000,001. A packet released at R = 1,999,950 and
again at 2,000,050 then gives a record with delay 100 and release stamp 1,000,049.

A TOD_LO read adds ``tod`` and the adjustment in front of the read data register. The record
builder keeps its own copy of the low 24 bits of the adjustment and adds it to both release
stamps of a beat as the beat enters the output register. It has one pair of adders after the
select register and one after the holding register, ahead of the multiplexer between them,
so each carry chain starts at a register and the multiplexer's high-fanout select does not
feed the adders. A beat that waited in the holding register under backpressure also takes
the current base, and the pipeline and its latency are unchanged. The reported values after
a load, and which records carry the new base, are given in the interface specification,
section Time of day.

Resets
~~~~~~

Each domain has an active-low reset pin, asserted and released at any time. A two-flop
synchronizer makes the domain's reset, and every unit registers it once more and uses only
that local copy as a synchronous reset. A pin change thus reaches the unit logic on the
third rising edge of its clock. Only control state is reset, and datapath registers are
qualified by valid bits. Every clock-gate enable includes its unit's local reset.

.. list-table::
   :header-rows: 1
   :widths: 5 76 22

   * - Reset
     - Effect
     - Keeps running
   * - core
     - time-of-day count and adjustment to 0, configuration and counters to their reset values, credits, queues, prefetch and records emptied, stream idle, then 256 cycles of table clear. Every buffer goes through its reset handshake and stays in clear until the clear is done.
     - taps (their buffers stay in clear), management side of the register port
   * - tap i
     - ingress pipeline and tap side of buffer i. The handshake puts the core side of buffer i in clear, which empties its prefetch queue and drops a read in flight. Descriptors held in the buffer are lost without being counted. ACCEPTED, DROPPED and LATE of tap i keep their values.
     - the core, the other taps and the register port
   * - mgmt
     - management side of the register port. A held request is dropped and ``reg_ack`` falls.
     - the core and all taps

The reset handshake of each elastic buffer is self-timed. The tap side holds its request
from its local reset until it has seen the core's acknowledge, and the core side holds its
request from its local reset, or while the tables clear, until it has seen the tap's
acknowledge. Each side stays in clear while its own request or either synchronized bit from
the other side is high, and zeroes its pointers (and the tap its drop count) only while the
other side is known to be in clear. A side in clear neither writes nor reads, and the core
side's clear also empties the release unit's prefetch queue. A zeroed pointer therefore
never reaches a side that is still reading, and no entry read before a reset is released
after it.

Each request drops one cycle after its side has seen the acknowledge (the seen bit is a
register), so the zeroed pointer is launched one cycle of that side's clock ahead of the
request's fall. This lead only equals the crossing bound, and the two pass separate
synchronizers, so the other side can see the request fall one of its own cycles before the
zeroed pointer arrives. Each side therefore stays in clear for one more cycle of its own
clock after it sees the other side's request fall. Without that cycle the core could compare
its zeroed read pointer with the tap's old write pointer and read entries from before the
reset, and the tap could test for full against the core's old read pointer. RTL assertions
in the buffer check that, out of clear, the write pointer seen by the core advances by at
most one step per core cycle, that the read pointer seen by the tap never moves backwards
and never passes the tap's write pointer, and that the core side offers no entry while in
clear. The read pointer can move by many entries in one tap cycle, because the core reads
on while a tap clock stops.

The core adds drops only while its side is out of clear and reloads its last sample on
leaving clear, so a cleared drop count never shows as drops.

The minimum reset length is **4 cycles of the domain's own clock** with that clock running:
3.6 ns for the core, 6.0 ns for a tap and 40 ns for mgmt. The first edge may catch the pin
inside the synchronizer's aperture and miss it, the next two carry it through the
synchronizer, and the fourth loads the local copy, so every unit sees at least one cycle of
reset. One cycle clears every control register, and the handshakes and the table clear
latch and complete by themselves, so no pulse needs to be longer. A tap reset with its
clock stopped does nothing until the clock runs for 4 cycles. A core reset while a tap
clock is stopped completes for the rest of the core, and that tap's buffer stays in clear on
the core side (its STATUS ready bit low) until the tap clock runs and the handshake ends.

After the pin rises, with all clocks running, the ports accept again as follows.

=========  ===================  ==========================================================
Reset      Port                 Accepts again
=========  ===================  ==========================================================
core       register port        The tables are clear and STATUS shows ready 260 core
                                cycles (0.23 us) after the rise. A request that waited is
                                served then, and ``reg_ack`` follows 3 to 5 mgmt cycles
                                later.
core       taps                 The enable bit resets to 0. Every descriptor presented from
                                the first tap edge after ``reg_ack`` of the write that sets
                                enable is accepted. With the tap clocks running, each
                                buffer bit of STATUS follows core ready (bit 0) within 13
                                core cycles (11.5 ns), and within 6 in RTL simulation.
core       stream               ``rec_tvalid`` is low from the fourth core edge after the pin
                                falls until a record is ready.
tap i      tap i                Every descriptor presented 20 tap cycles (30 ns) or more
                                after the rise is accepted. Earlier ones may be ignored,
                                and an ignored descriptor is counted nowhere. STATUS bit
                                2+i shows the buffer ready within 20 tap cycles of the
                                rise.
mgmt       register port        ``reg_ack`` is low from the fourth ``mgmt_clk`` edge after
                                the pin falls. A request raised in the first cycle after
                                the rise is held by the master and acknowledged within 12
                                mgmt cycles of the rise (longer if the core is still
                                clearing).
=========  ===================  ==========================================================

The tap figure comes from the handshake at the shortest pulse: the request is set at edge 5
after the pin falls, the core's acknowledge returns to the tap by edge 13, the seen bit
loads at edge 14, the request drops at edge 15, and the acknowledge has fallen and come back
to the tap by edge 22, with each crossing counted at 1.505 ns and three edges of the
capturing clock. The core side leaves its clear before the tap side, and one core edge later
sets the buffer bit, so the bit is also set within 20 tap cycles of the rise. After a core
reset the core's request drops in the cycle in which core ready rises, its fall crosses to
the tap and comes back as the tap's acknowledge falling (two crossings, 10.2 ns), and one
more core edge sets the buffer bit.

Floorplan
---------

Outline
~~~~~~~

The outline is 1.3:1, wider than tall, at 52% starting utilization, counted as synthesized
cells plus macros over the core area. The macros take 8 x (16.72 x 84) + 8 x (8.36 x 28) =
13,108 um2. Cell area from the budget is about 13,400 um2 (scan flops at 0.365 um2, logic at
about 0.1 um2, hold buffers at 0.1 um2).

=================  ==============  ===========  ====================  ==================
Basis              Cell area       Core area    Core (W x H)          Strip between rows
=================  ==============  ===========  ====================  ==================
plan (50,000)      10,000 um2      44,440 um2   240 x 185 um          17 um
budget (71,929)    13,400 um2      50,980 um2   257 x 198 um          30 um
=================  ==============  ===========  ====================  ==================

The strip is the core height less two rows of 84 um bank macros. These rows are the plan at
eight banks. At ten banks the 18 macros take 10 x (16.72 x 84) + 8 x (8.36 x 28) = 15,917 um2,
and run ``place-n10-1`` has a core of 277.99 x 213.84 um (1.300:1) at 51.85% starting
utilization, with 14,906 um2 of cells. The strip between the bank rows is 45.84 um. The
outline becomes a goal at RTL freeze.

Regions
~~~~~~~

==============  ==================================================================================
Region          Contents
==============  ==================================================================================
west band       four tap regions stacked north to south in pin order (tap 0 at the top), each
                with its ingress registers next to the pins, and its two 64x64 macros facing
                each other across one channel that holds the buffer logic and the release unit
centre          the ten bank macros in two rows of five, flush with the north and south core
                edges, each pair facing a shared channel that holds both banks' logic, and the
                crossbar on the west side of the field. The odd fifth column stands back to
                back with the last pair and faces east onto the record builder.
east band       record builder and the stream output registers next to the east pins
south centre    register block and the management side of the handshake
==============  ==================================================================================

Every macro has its pins on one vertical edge (M4), so it faces the logic that times it,
and its input flops and hold buffers are placed near those pins. A tap region is about 49 um
tall, so its two 28 um macros sit side by side. If both faced east, the western macro's pins
would face the other's back across a strip under 14 um, which gets no taps and no logic
(finding R11), so the two are mirrored and face one channel of at least 15 um. At the budget
a tap region holds about 660 um2 of cells, which at 60% local density needs a channel of
22 um. A shared bank channel holds about 2,370 um2 of cells beside an 84 um macro, which
needs about 47 um. With the crossbar and the east band the widths add to about 230 um of the
257 um core. These widths are the plan at the budget. In ``place-n10-1`` the tap channels
are 20.00 um and the bank channels 32.84 um.

Rows narrower than 14 um beside a macro cannot take taps, so such strips are placement
blockages, macros sit flush with the core edges, and channels are at least 15 um wide. Soft
blockages keep logic out of narrow channel mouths. The scripts find macros, ports and cells
by query.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 91 5

   * - Edge
     - Ports
     - Pins
   * - west
     - ``tapN_clk``, ``tapN_rst_n``, ``tapN_desc_valid``, ``tapN_desc`` in the span of tap N's region
     - 524
   * - east
     - ``rec_tvalid``, ``rec_tready``, ``rec_tdata``, ``rec_tkeep``
     - 290
   * - south
     - register port, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 114
   * - north
     - ``core_clk`` and ``core_rst_n`` at the centre
     - 2

Clocking
--------

=============  ==============================  ========  ===========  ==========  =========
Clock          Source                          Period    Uncertainty  Insertion   Skew
                                                         setup/hold
=============  ==============================  ========  ===========  ==========  =========
``core_clk``   chip PLL, 1.125 GHz             888 ps    27 / 8 ps    <= 350 ps   <= 80 ps
``tapN_clk``   tap SerDes word clock,          1,505 ps  45 / 8 ps    <= 300 ps   <= 80 ps
               664.0625 MHz +/-100 ppm
``mgmt_clk``   100 MHz management clock        10 ns     300 / 8 ps               <= 80 ps
test clock     200 MHz, on all six clock pins  5 ns      100 / 8 ps
               in mode ``scan``
=============  ==============================  ========  ===========  ==========  =========

The tap period is constrained at 1,505 ps, the fast edge of the +100 ppm tolerance. All
functional clocks are asynchronous to each other.

The core tree reaches 30,695 flops (the 32,785 of ``synth-n10-8`` less those of the tap and
management domains, as ``check-clocks-16`` counts them) and 18 macro clock pins (10 bank
SRAMs and the 8 register-file read clocks) from the north-centre pin, through 227 clock
gates. The tree builder would put the macros on a tree of their own, which can clock a macro
well away from its flops (finding R9). So the macro clock pins are disconnected before the
tree is built, the trees are built with SLVT buffers and the tree's nets above the leaves on
M6 and M7, and each macro clock pin is then attached to the leaf net of the nearest register
of its own tap or bank slice on the same clock. A project script checks each macro's arrival
against its flops' at every corner. Each tap tree stays inside its tap region and also
reaches its two write clocks.

ASAP7 flops have no enable pin, so a register that holds its value costs a hold multiplexer
in front of every bit. To avoid that, each bank queue entry, record FIFO slot, op-register
group and the record register has its own clock gate (``pie_clock_gate``, ``ICGx1``), as has
each release prefetch entry, and each is enabled by its own write. That is 17 gates in a bank
(12 queue entries, 2 FIFO slots, 2 op-register groups and the record register), 4 in a
release unit and one for the counter block, 187 at N = 10. Each test enable is ``scan_en``,
and each enable includes the unit's local reset so that the flops behind it see their
synchronous reset. Gated branches are balanced with the free ones to the same skew limit,
which the clock tree stage must show.

The tree builder puts the clock gates of a domain on a tree of their own and balances it
against the free registers only coarsely: the gated registers came out up to 100 ps ahead
of the free ones. After the builder we therefore give every clock pin to the clock gate
above it, or else to the leaf buffer that drives it, and add SLVT delay buffers at the
input of each such group until its latest pin is within one buffer delay (about 24 ps at
SS, 14 ps at FF) of the domain's latest group at both corners. The buffers are of the
tree's own Vt, because LVT delay buffers shrink more from SS to FF than the SLVT tree does
and left the FF corner out of balance. The runs and their figures are in the run records
(clock trees).

Gray buses
~~~~~~~~~~

The Gray buses are, for each tap, the write pointer (tap to core), the read pointer (core to
tap), the drop count (tap to core), and the time of day into the tap region. Each is launched
from one register and captured by the first stage of one synchronizer placed close to it.
The bit-to-bit spread must stay within 400 ps and every bit within one period of its
launching clock. A project script measures both on the routed database.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps over the cells and across the macros (the
macros' M4 pins join M5), M7 straps, and M8 and M9 as power layers. Signals and clocks use M1
to M7. Static drop must stay within 3% of 0.7 V, 21 mV, on each rail, with each 256x128
macro at 6 mW and each 64x64 macro at 2 mW.

The macros alone are 76 mW at ten banks (64 mW in the plan at eight), and the plan puts the
block near 2.4 W/mm2, so the feed model decides the result (finding R10). We model the chip's
flip-chip bumps on a 50 um pitch for each rail, each feeding the M9 straps over its 16 um pad
footprint, which gives about 20 bump sites per rail over the block. A single feed point per
bump would give about 4% drop on the same grid, and the pad footprint about 2.3%. Both are
estimates until the first IR run on a placed database, and the macro powers rest on
typical-only views.

Scan
----

There are 16 chains. Chains never cross a clock domain, so shift needs no lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 15 15 36 33

   * - Domain
     - Chains
     - Flops (budget)
     - Longest chain
   * - core
     - 11
     - about 21,290
     - about 1,940
   * - tap N
     - 1 each
     - 507 each
     - 507
   * - mgmt
     - 1
     - 84
     - 84

Scan has two modes, ``func`` (``scan_en`` = 0) and ``scan`` (shift, ``scan_en`` = 1). In shift
the chip's clock controller drives the same 200 MHz test clock into all six clock pins, so the
block has no clock multiplexers. Loading the longest chain takes about 1,940 x 5 ns = 9.7 us
by the budget. At the 25,700 core flops of ``synth-n10-2``, eleven balanced core chains are
about 2,340 flops long and load in about 11.7 us. Synthesis maps flops to ``DFFHQN``, and the
scan step swaps them to ``SDFH`` and stitches the chains by placement. The scan ports stand in
the RTL with ``scan_out`` tied low until the chains are stitched.

Constraints
-----------

The constraints are arranged by clock and interface, one SDC for each mode (``func`` and
``scan``), with the crossing bounds in a part that both modes source. Every input port is
driven by a ``BUFx2_ASAP7_75t_L`` and every output port drives a 10 fF load. Setup and hold
are derated by 5% for on-chip variation, and the SRAM macros' cell delays by 10% because
their views are typical only. The clocks are ideal until the tree is built, and propagated
when the SDC is sourced again after it.

Port budgets count from the mean clock arrival at the block's registers, because the
neighbours balance their trees with ours.

.. list-table::
   :header-rows: 1
   :widths: 48 14 38

   * - Ports
     - Clock
     - Budget
   * - ``tapN_desc_valid``, ``tapN_desc``
     - tapN_clk
     - 680 ps input
   * - ``rec_tvalid/tdata/tkeep``
     - core_clk
     - 445 ps output
   * - ``rec_tready``
     - core_clk
     - 355 ps input
   * - ``reg_req/we/addr/wdata``
     - mgmt_clk
     - 4 ns input
   * - ``reg_ack``, ``reg_rdata``
     - mgmt_clk
     - 4 ns output
   * - ``scan_in``
     - test clock
     - 1,000 ps input (mode scan)
   * - ``scan_out``
     - test clock
     - 1,000 ps output (mode scan)
   * - ``scan_en``, reset pins
     - none
     - asynchronous

The scan budgets leave 5 - 1 - 0.1 = 3.9 ns for the path from a scan pin to the first flop of
its chain, and the same from the last flop to the pin. Even a chain end in the far corner is
under 450 um of buffered wire from the south pins, a few hundred picoseconds at SS, so the
budget is generous at 5 ns and leaves the chain ends free to follow the placement.

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` and released from the
hold check with ``set_false_path -hold``, never with clock groups. The bound is set by the
launching domain, and the crossings are found by tracing from each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Launched by
     - Crossings (for each tap where it applies)
     - Bound
   * - ``core_clk``
     - time of day (Gray, 40 bits) and read pointer (Gray, 7 bits) to the taps, core side
       handshake bits, enable, register acknowledge and read data
     - 888 ps
   * - ``tapN_clk``
     - write pointer (Gray, 7 bits) and drop count (Gray, 8 bits) to the core, tap side
       handshake bits
     - 1,505 ps
   * - ``mgmt_clk``
     - register request, and held write, address and data (45 bits)
     - 1,505 ps
   * - reset pins
     - into each domain's reset synchronizer
     - 1,505 ps

Every Gray bus is thus bounded by one period of its launching clock, and every other
crossing by at most 1,505 ps. The held access registers load with the request, and the core
samples them only after the request has passed two core edges, at least 1.78 ns later. The
read data is loaded one core edge before the acknowledge and sampled two mgmt edges after
it. In mode ``func`` the scan ports are bounded by 1,505 ps and have no hold check.

In mode ``scan`` one clock feeds every domain, and the ``SDFH`` view checks D against the
clock whatever SE is. A tap pointer bit launched on a short tap tree and captured on the
longer core tree would then fail hold by up to about 170 ps on some hundred crossing bits
(finding R8). The scan SDC keeps the functional crossing bounds, because ``scan_en`` = 1
selects SI at every capturing flop, so the functional D input is never captured in shift.
The scan shift simulation checks that the chains shift through these flops.

Timing at placement
~~~~~~~~~~~~~~~~~~~

Run ``place-n10-1`` timed the placed database with ideal clocks at SS, with the 5% derates
and the uncertainties above. The SRAMs have typical-only views, so these figures are
estimates. Hold is judged only after the clock tree.

=======  ===============  ==============================================================
Group    Setup slack      Worst path
=======  ===============  ==============================================================
core     +1.3 ps          the 24-bit incrementer of the sweep's time in each bank
taps     +713.8 ps        into a tap's input register
mgmt     +5,291.5 ps      into the register block's held data
=======  ===============  ==============================================================

The sweep-time incrementer is the first candidate for an extra register if the clock tree
takes margin away.

Limits of this specification
----------------------------

The register inventory and the cell budget are the plan made before synthesis, and section
Synthesized size gives the counts of ``synth-n10-2``. The outline and the channel widths are
those of ``place-n10-1``. The scan chain lengths and the IR figures remain plans until the
stitched chains and the first IR run replace them. The hold buffer count and the macro power
and timing rest on the SRAMs' typical-only views and are estimates. The pipeline figures (L
from 11 to 16, the 48-cycle offset, latency 9) are derived from the RTL's pipeline and are
checked by the testbench runs named in the design review.

The hold states' age steps, one per 5,242,880 cycles of ``T``, are reached by no run of
the top-level testbench. A bank-level run (``make bank-stall``) takes one bank through a
stall of 16,000,000 cycles and through 2^24 cycles of saturation, but the bounds
themselves rest on the derivation in Window and age test.
