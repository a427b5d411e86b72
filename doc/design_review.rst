Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete
cases through it and recomputing its budgets. Each finding below came with a failing case,
and the fix is now part of the specification. The last column names what covers each finding
and the run that shows it, or says that the covering check is still open or not written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At N = 8 tap 0 sends two descriptors to bank 3 while taps 1 to 3 also send there.
       Its short lane fills, a head due at 105 waits until 108, and the next head, for an
       idle bank, waits behind it. At full load a cycle model gave 6.8% late releases at
       N = 8 and 50% at N = 6, with buffer overflow at N = 6, and a late sighting reverses a
       hop record.
     - high
     - Contention is absorbed after the release, in one bank queue per bank that takes up to
       four descriptors per cycle in tap order. Its depth comes from the cycle model, and N is
       chosen on throughput first.
     - cycle model table in the specification; testbench run test=workload (fails on any
       late or dropped descriptor). Run ``model-depth-1`` shows no late release and no drop
       at N = 10 with 12 entries in the sizing cases. The workload run passed in ``bench-4`` at 2.6565 G
       descriptors/s.
   * - R2
     - A one-entry lane sees D1 released at cycle c and D2 at c+2 for the same bank. Both see
       a free entry because D1 is still in the crossbar register, so D2 is lost uncounted.
     - medium
     - The crossbar keeps a credit counter per bank, taken at the grant and returned at the
       pop, so descriptors in the release and crossbar registers are counted.
     - testbench run test=contention; queue overflow assertion in every run. The contention
       run passed in ``bench-3`` and ``bench-4``.
   * - R3
     - The named registers came to about 16,000 flops and the hold buffers for about 1,730
       SRAM inputs were missing, so synthesis would land near 55,000 to 64,000 cells and the
       size rule would pick N = 6, which fails R1.
     - high
     - A register inventory and cell budget for each unit before the first synthesis, and N
       chosen on throughput, then size.
     - synthesis counts for each unit. The run record Bank count and queue depth (runs
       ``model-depth-1``, ``synth-n8-1`` and ``synth-n10-1``) sets N = 10 on throughput
       first, and the specification, section Synthesized size, gives the counts of
       ``synth-n10-2`` (94,163 cells, about twice the planned 50,000).
   * - R4
     - During core reset nothing opens the counter block's clock gate, so the counters keep
       their power-up values. A prefetch valid bit behind its gate survives and releases a
       stale descriptor after the time of day restarts.
     - medium
     - Every clock-gate enable includes its unit's local reset.
     - four-state reset simulation; testbench run test=reset_core (counters read after a
       reset in mid-traffic). The reset_core run passed in ``bench-4``, and the
       four-state reset simulation passed in ``reset-sim-1``.
   * - R5
     - Tap 1 has dropped 200 descriptors when its reset clears the 8-bit Gray count. Four bits
       change at once, the core can see 192 and then 0, and it adds 312 drops that never
       happened. A core reset alone adds the 200 again.
     - medium
     - The drop count follows the buffer's reset handshake. The core adds only while its side
       is out of clear and reloads its last sample on leaving clear, and the tap clears its
       count only while both sides are in clear.
     - testbench runs test=reset_tap and test=reset_core (a reset in each cycle of a
       drop-count change, counters checked exactly). Both passed in ``bench-4``.
   * - R6
     - An entry stored in epoch 0 under a large window is never swept at full load. Four
       flushes bring the epoch back to 0 and the next sighting matches across them.
     - medium
     - A match needs the current epoch and an entry whose hold state has not run out, and
       every flush runs out the hold state of every table entry at once (specification,
       sections Join bank and Epoch and flush). The sweep needs no slot for it.
     - testbench run test=flush (repeated flushes at full load with a large window, and four
       flushes in a row in a saturated bank, after which an entry from before them must not
       match).
   * - R7
     - ``rec_tready`` is held low for 10 minutes. After the 2^40 wrap the stalled head looks
       6.3 minutes early and its tap drops everything until then.
     - medium
     - A head is held only while its release time is 1 to 64 cycles ahead, and anything else
       fires at once as late. Since R13 the head is held while ``(R - T) mod 2^40`` lies in
       [1, 2^39) against the common release time, and the lag of ``T`` behind the time of day
       is bounded in the specification, section Release compare bounds.
     - testbench runs test=wrap and test=stall. Both passed in ``bench-3`` and ``bench-4``.
       Since R15 the engine's count is never loaded, so no simulation reaches its 2^24 or
       2^40 wrap; test=wrap now wraps only the reported time. The wrap of the count rests on
       the modular arithmetic in the specification alone.
   * - R8
     - In scan mode one clock feeds every domain and the scan flop checks D whatever SE is. A
       tap pointer bit launched on a short tap tree and caught on the longer core tree misses
       hold by about 170 ps, on some hundred crossing bits.
     - medium
     - The scan SDC keeps the functional crossing bounds, because ``scan_en`` = 1 selects SI
       at every capturing flop.
     - sign-off timing in mode scan; scan shift simulation through every chain. The
       simulation passed in ``scan-sim-1``, each of the 347 crossing flops taking SI in every
       shift cycle. Timing in mode scan comes with the whole sign-off run.
   * - R9
     - The tree builder puts the SRAM clock pins on a tree of their own, which clocked an SRAM
       150 ps before its flops in earlier work.
     - medium
     - The macro clock pins are disconnected before the tree is built and each is then
       attached to a leaf net beside its own logic.
     - insertion and skew script at every corner, macro pins included. The clock-tree stage
       hangs each SRAM pin on the nearest leaf of its own slice, within 21.6 um of a register
       for the tap SRAMs and 34.0 um at most (bank 4) in ``cts-2``. The run record Clock
       trees gives the figures.
   * - R10
     - The 3% IR limit depends on the feed. One feed point per bump at a 50 um pitch gives
       about 4% drop at 2.4 W/mm2.
     - low
     - Bumps on a 50 um pitch for each rail, each feeding the M9 straps over its 16 um pad
       footprint (about 2.3% by the same estimate), stated in the integration notes.
     - IR run on the first placed database; sign-off IR check. The project script on the
       placed database of ``place-n10-3`` (run ``ir-place-3``) read 2.10% on VDD and 2.06%
       on VSS. The sign-off configuration takes the same feed points.
   * - R11
     - A tap region is 45 um tall, so its two 28 um macros sit side by side. Facing the same
       way, they leave a strip under 14 um that takes no taps and no logic, through which 208
       signal pins must escape.
     - low
     - The two macros face each other across one channel of at least 15 um that holds the
       tap's buffer logic and release unit.
     - floorplan rules script in CI (channel widths, no row under 14 um beside a macro, macro
       orientation). On ``place-n10-1`` the tap macros face each other across 20.00 um
       channels, and the script's two faults on that database were both at the odd bank
       column (banks 4 and 9), which faced the back of its neighbour. The floorplan now
       stands that column back to back with the last pair, and no run record yet shows the
       script on a database with that change.

Second review
-------------

A second reading of the plan against the requirements gave four more cases. Each has a
directed test, judged against the hops that the bench itself sent rather than against the
reference model, which a model written from the same rules would share. The tests run as an
extra bench of the same top (coverage and mutants count them; the bench check's twelve runs
do not include them). Each failed on the RTL of commit d725efa except the tap reset, which
passed there and failed on a copy whose release prefetch queue is not cleared with the
buffer.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - With a window of 1,000, a packet seen at tap 0 and again at tap 1 990 cycles later
       waits in its bank queue through a ``rec_tready`` stall, or is released late. The sweep
       measured age from the time of day plus 64 cycles, retired the entry meanwhile, and the
       second sighting was inserted as a new packet: the hop was lost.
     - high
     - The sweep measures age from the R of the bank queue's head while the queue holds a
       descriptor, else from the common release time of two cycles before, so a wait ages
       no entry. Specification, sections Join bank and Window and age test.
     - extra bench run test=sweep_stall (stall with the second sightings in the queue, as
       late heads, and behind another bank's refused head). 23 hops were lost at d725efa; it
       passes in ``bench-5``.
   * - R13
     - A descriptor for a bank without credits holds tap 3's head while tap 0 goes on
       releasing. Packet P, seen at tap 3 and twenty cycles later at tap 0, reaches its bank
       from tap 0 first and is reported as a hop from tap 0 to tap 3 with delay -20.
     - high
     - All four release units judge their heads against one release time, which stands while
       a due head is refused and then catches up with the time of day. Specification, section
       Release.
     - extra bench run test=release_order; RTL assertions that every descriptor fires with
       ``R <= T`` and a timely one with R at least the ``T`` of the cycle before. It failed at
       d725efa and passes in ``bench-5``.
   * - R14
     - Tap 0's buffer is empty with both pointers at 20 and the tap is reset. If the zeroed
       write pointer crosses before the reset's handshake, the core sees 0 against 20,
       prefetches the stale entry 20 and reports a false hop from tap 0 to tap 0.
     - medium
     - Already handled for the case as stated: each side zeroes its pointers only once it has
       seen that the other side is in clear, and the core side's clear empties the prefetch
       queue and drops a read in flight. The same reading found the mirror case at the end of
       clear: the request falls one cycle after the zeroed pointer is launched, and the two
       cross through separate synchronizers, so the far side could leave clear one cycle
       before the zeroed pointer arrives. Each side now stays in clear one more cycle of its
       own clock after it sees the other side's request fall.
     - extra bench run test=tap_reset_replay (resets with the pointers at 84 to 107, minimum
       length and longer); RTL assertions that out of clear a synchronized pointer only steps
       forward by the amounts its clocks allow. The run passed at d725efa and in ``bench-5``.
       The bench cannot skew one crossing against another, so the extra clear cycle itself is
       shown by reasoning and by the assertions on a broken copy, not by a failing run.
   * - R15
     - Software loads the time of day from 2,000,000 to 1,000,000 while the taps run. A tap
       edge during the change can take a mixture of old and new Gray bits as a stamp, and a
       packet stored before the load and seen after it shows a delay near -999,900.
     - high
     - The count that stamps, releases and ages runs freely from core reset and is never
       loaded. A load sets an adjustment, which is added only where absolute time is
       reported: the time-of-day registers and each record's release stamp. Interface
       specification, section Time of day.
     - extra bench run test=tod_load_traffic (loads forward, backward and across 2^40 under
       traffic, with a beat held on the port). It failed at d725efa and passes in
       ``bench-5``. A zero-delay simulation cannot show a stamp taken while the Gray bus
       changes; with the count never loaded, only single-bit changes cross.

   * - R16
     - The hold states replace the sweep's due slots. A stream stall of 16,000,000 cycles
       with idle taps lets ``T`` run on while a fifth sighting waits in its bank queue
       behind a full record FIFO. The entry's hold runs out at the third age step, an
       idle-slot sweep retires it, and the waiting sighting is inserted as a new packet:
       one hop of four is lost.
     - medium
     - A head that waits 1,024 cycles in a row for record room holds the age steps back
       until the descriptors then queued have loaded, and no descriptor op loads until the
       held-back steps are taken. Specification, sections Join bank and Window and age test.
     - ``make bank-stall``, a bank-level run of the case, gives all 4 records; with the
       hold-back forced off (``make bad-input-bank-stall``) it gives 3, as the RTL without
       the hold-back did. Its second run saturates the bank for 2^24 cycles after a long
       wait and checks that the old entry has run out. No run of the top-level testbench
       reaches an age step.
   * - R17
     - With the record FIFO full and an insert in its write cycle, a sweep op loads. In the
       next cycle the room test passes, but the sweep's read blocks the slot, and the head
       loads a cycle late.
     - low
     - A sweep op loads only when the queue is empty and the crossbar register holds no
       descriptor for the bank.
     - testbench run test=contention (op cadence over 200,000 saturated cycles).
   * - R18
     - Descriptor B has six descriptors ahead of it in its bank queue and fires one cycle
       before a flush's ``reg_req``. Its op loads 16 cycles later, after the flush has
       reached the core, so B is joined in the new epoch, and a sighting released after the
       STATUS read matches it. The plan's testbench rule, which started the span at
       ``reg_req``, is then false.
     - medium
     - The rule counts from 64 cycles before ``reg_req``, as the testbench's span check
       already did. Specification, section Epoch and flush.
     - testbench run test=flush (span check on every record).
   * - R19
     - An offset of 255 makes a descriptor up to 207 cycles late. In an idle bank the
       sweep's margin of 64 lets it retire the entry of age W (the window) while the late
       second sighting is still upstream, and the hop is lost.
     - low
     - The sweep's margin is 256, above the 207 cycles of an offset of 255. Specification,
       sections Join bank and Window and age test.
     - testbench run test=late_window (120 hops with the second sighting at an offset of
       224, delays of 288 to 408 and WINDOW = 408), which fails with a margin of 64.
