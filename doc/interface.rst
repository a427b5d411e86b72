Path inference engine interface
===============================

The engine has four tap inputs, one record stream, one register port and the scan ports. Each
port is synchronous to the clock named in its row, and all clocks are asynchronous to each
other. Resets are active low and may be asserted and released at any time. The operation
behind these ports, and the reset lengths and recovery times, are given in the
specification.

Ports
-----

=====================  ===  =====  ==========  ==================================================
Port                   Dir  Width  Clock       Use
=====================  ===  =====  ==========  ==================================================
``core_clk``           in   1                  core clock, 1.125 GHz
``core_rst_n``         in   1                  core reset
``tapN_clk``           in   1                  tap N word clock, 664.0625 MHz +/-100 ppm (N = 0..3)
``tapN_rst_n``         in   1                  tap N reset
``tapN_desc_valid``    in   1      tapN_clk    a descriptor is on ``tapN_desc`` at this edge
``tapN_desc``          in   128    tapN_clk    header descriptor
``rec_tvalid``         out  1      core_clk    AXI4-Stream valid
``rec_tready``         in   1      core_clk    AXI4-Stream ready
``rec_tdata``          out  256    core_clk    two record places
``rec_tkeep``          out  32     core_clk    ``32'h0000_ffff`` or ``32'hffff_ffff``
``mgmt_clk``           in   1                  management clock, 100 MHz
``mgmt_rst_n``         in   1                  management reset
``reg_req``            in   1      mgmt_clk    access request
``reg_we``             in   1      mgmt_clk    1 for a write
``reg_addr``           in   12     mgmt_clk    byte address
``reg_wdata``          in   32     mgmt_clk    write data
``reg_ack``            out  1      mgmt_clk    access done
``reg_rdata``          out  32     mgmt_clk    read data, valid while ``reg_ack`` is high
``scan_en``            in   1                  1 in scan shift
``scan_in``            in   16     test clock  chain inputs
``scan_out``           out  16     test clock  chain outputs, low until the chains are stitched
=====================  ===  =====  ==========  ==================================================

Tap descriptors
---------------

One descriptor is taken at every ``tapN_clk`` edge where ``tapN_desc_valid`` is 1. There is
no backpressure.

=========  ============================================
Bits       Field
=========  ============================================
[15:0]     SLID
[31:16]    DLID
[55:32]    destination QP
[79:56]    PSN
[87:80]    opcode (not used)
[95:88]    reserved (ignored)
[127:96]   ICRC
=========  ============================================

A descriptor has one of three outcomes.

=============  ===========================================================================
Outcome        When
=============  ===========================================================================
accepted       enable is set, the tap's buffer is out of clear and has room. It is released
               once and counted in ACCEPTED (and in LATE if released late).
dropped        as above, but the buffer holds 64 entries. It is counted in DROPPED.
ignored        enable is 0, or the tap or the core is in reset or in the reset handshake. It
               is counted nowhere.
=============  ===========================================================================

A change of the enable bit reaches each tap through a synchronizer, so descriptors within
3 tap cycles of the change can fall on either side. When the engine is idle again, the
counters satisfy ``MATCHES + INSERTS = ACCEPTED_0 + ... + ACCEPTED_3``, and MATCHES equals
the records produced. A tap reset loses the descriptors in that tap's buffer and prefetch
queue without counting them.

Record stream
-------------

Each match gives one 128-bit record.

===========  ==========================================================================
Bits         Field
===========  ==========================================================================
[15:0]       SLID of this sighting
[31:16]      DLID of this sighting
[55:32]      destination QP of this sighting
[63:56]      hop index, 1 for the first match, saturating at 255
[65:64]      from tap (the tap of the previous sighting)
[67:66]      to tap
[71:68]      bank
[79:72]      0
[103:80]     delay in core cycles, R minus the previous sighting's R (24-bit two's
             complement, 0 to the window in practice)
[127:104]    release stamp of this sighting, R[23:0] plus the time-of-day adjustment
             (see Time of day)
===========  ==========================================================================

A beat carries the first record in ``rec_tdata[127:0]`` and an optional second one in
``rec_tdata[255:128]``. ``rec_tkeep`` is ``32'h0000_ffff`` for one record and
``32'hffff_ffff`` for two. The AXI4-Stream rules apply: once ``rec_tvalid`` is high,
``rec_tdata`` and ``rec_tkeep`` stay stable until ``rec_tready`` is high. Records of one
bank leave in the order of that bank's table operations, which is release cycle order and
then tap order. Records of different banks may leave in any order. R is the sighting's
release time, taken on the engine's count of core cycles. The latency figure (the time of
day in the cycle a beat is first presented, minus its release stamp) is at most 10 without
contention.

Register port
-------------

An access is a four-phase handshake on ``mgmt_clk``.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block raises ``reg_ack`` once the access is done in the core, with ``reg_rdata``
   valid for a read.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack`` at the first ``mgmt_clk`` edge that samples ``reg_req`` low.
   The master may raise the next request only after this.

With the core ready, ``reg_ack`` rises 3 to 5 mgmt cycles after ``reg_req`` is first sampled.
The block gives no ``reg_ack`` while the management side is in reset. Nor does it while the
core is in reset or clearing its tables, except that an access which the core finished just
before its reset can still be acknowledged up to the third ``mgmt_clk`` edge after
``core_rst_n`` falls, done on the state before the reset. Any other request held across such
a time is served afterwards.

Register map
------------

Addresses not listed read 0 and ignore writes, and so does every address inside a listed
register that is not a multiple of 4 (0x001, 0x005 and so on). Bits outside the fields read 0
and ignore writes. Every write is idempotent except the three command bits of CONTROL.

==================  ===========  ======  ============  =========================================
Address             Name         Access  Reset         Fields
==================  ===========  ======  ============  =========================================
0x000               ID           RO      0x5049_4501   constant
0x004               CONTROL      RW      0             [0] enable, [1] flush (W1, reads 0),
                                                       [2] tod_load (W1, reads 0),
                                                       [3] counters_clear (W1, reads 0)
0x008               STATUS       RO                    [0] core ready, [1] flush busy (reads
                                                       0, since a flush acts before its
                                                       ``reg_ack``), [5:2] buffer of tap 0..3
                                                       ready (core side out of clear),
                                                       [7:6] epoch
0x00C               WINDOW       RW      0x0010_0000   [22:0] window in core cycles
0x010 + 4*i         OFFSET_i     RW      0             [7:0] cable offset of tap i in core
                                                       cycles
0x020               TOD_LOAD_LO  RW      0             [31:0] of the value to load
0x024               TOD_LOAD_HI  RW      0             [7:0], bits [39:32] of the value to load
0x028               TOD_LO       RO                    [31:0] of the time of day. A read also
                                                       takes a snapshot of bits [39:32].
0x02C               TOD_HI       RO      0             [7:0] of the last snapshot
0x030               PARAMS       RO                    [3:0] NUM_BANKS, [15:8] QUEUE_DEPTH
0x040 + 16*i        ACCEPTED_i   RO      0             descriptors released by tap i
0x044 + 16*i        DROPPED_i    RO      0             descriptors lost at tap i's full buffer
0x048 + 16*i        LATE_i       RO      0             descriptors released late by tap i
0x080               MATCHES      RO      0             descriptor ops that matched
0x084               INSERTS      RO      0             descriptor ops that did not match
0x088               EVICTIONS    RO      0             inserts that replaced a live entry
0x08C               EXPIRED      RO      0             entries found valid and not live, by a
                                                       descriptor op or retired by a sweep op
0x090               RECORDS      RO      0             records accepted by the stream
==================  ===========  ======  ============  =========================================

Configuration, the epoch, the time of day and the counters are reset by a core reset only.
Counters are 32 bits, wrap, and are cleared by core reset and by counters_clear. A write to
CONTROL always writes enable from bit 0, so a command is written together with the enable
value the master wants to keep.

Each counter takes its event a few core cycles late. A read that samples the counter in the
core cycle that the table gives, or later, includes the event.

======================================  ======================================================
Counter                                 Includes an event from
======================================  ======================================================
ACCEPTED_i, LATE_i                      the fourth core cycle after the cycle in which the
                                        descriptor fires
MATCHES, INSERTS, EVICTIONS, EXPIRED    the fourth core cycle after the compare cycle of the op
RECORDS                                 the third core cycle after the beat's handshake
DROPPED_i                               at most seven core cycles after the tap edge that
                                        drops the descriptor, since the synchronizer of the
                                        Gray drop count can miss an edge (six in RTL
                                        simulation)
======================================  ======================================================

Time of day
-----------

The engine counts core cycles in a 40-bit count that starts at 0 after a core reset and is
never loaded, because stamps, release times and table ages all run on it. The time of day
that the engine reports is this count plus a 40-bit adjustment, modulo 2^40. A core reset
clears the adjustment, so the two are equal until the first load.

A load is a CONTROL write with bit 2 set. It takes ``{TOD_LOAD_HI, TOD_LOAD_LO}`` as written
before it and acts in one core cycle L after the write's ``reg_req`` rises and before its
``reg_ack`` rises. The reported time of day equals the loaded value in cycle L and advances
by one in every core cycle after it, wrapping at 2^40. The load changes nothing else, so
descriptors in flight keep their release times and table entries keep their ages.

The time of day appears in two places.

=====================  ======================================================================
Place                  Value
=====================  ======================================================================
TOD_LO read            Bits [31:0] of the time of day in one core cycle between the read's
                       ``reg_req`` and its ``reg_ack``. The same read stores bits [39:32] of
                       that value for TOD_HI.
TOD_HI read            Bits [39:32] stored by the last TOD_LO read, or 0 after a core reset.
record bits [127:104]  R[23:0] plus bits [23:0] of the adjustment, in the base that the rules
                       below give for the record's beat.
=====================  ======================================================================

After a load, every beat first presented after the load's ``reg_ack`` rises carries release
stamps in the new base, and every beat first presented before the load's ``reg_req`` rises
carries the old base. A beat first presented in between carries one base or the other, the
same for both of its records, and its latency figure is not defined. A beat held on the port
by ``rec_tready`` keeps its stamps. The delay field is a difference of release times on the
count and never depends on the adjustment, so a hop across a load keeps its true delay.

For example, a load of 1,000,000 that acts when the count is 2,000,001 sets the adjustment
to -1,000,001. A packet released at count 1,999,950 and again at 2,000,050, with its record
presented after the load's ``reg_ack``, gives delay 100 and release stamp 1,000,049.

Where requests meet
-------------------

==================================================  ========================================================
Case                                                Outcome
==================================================  ========================================================
two flush writes in a row                           Each advances the epoch and runs out the hold of every
                                                    table entry before its ``reg_ack``, so neither waits for
                                                    the other and STATUS bit 1 reads 0 throughout.
flush with traffic                                  Descriptor ops loaded after the flush reaches the core
                                                    use the new epoch, including descriptors released
                                                    before it and still queued. The testbench rule is in the
                                                    specification, section Epoch and flush.
WINDOW write with traffic                           A new WINDOW applies to every table op loaded after the
                                                    write reaches the core.
counter read as it increments                       The value includes every event up to some cycle between
                                                    the request and the acknowledge. The order with a
                                                    concurrent increment is free.
counters_clear with traffic                         After the write's ``reg_ack`` each counter holds only
                                                    events from some cycle between the request and the
                                                    acknowledge. Events near that cycle may fall on either
                                                    side.
two taps release to one bank in one cycle           Both are granted if the bank has two credits, and the
                                                    lower tap is queued and joined first. Otherwise the
                                                    lower taps are granted first and the rest wait, and a
                                                    waiting head fires late and is counted in LATE.
one signature on two taps in one cycle              Joined in tap order while the common release time
                                                    ``T`` (see the specification, section Release) equals
                                                    the time of day, so the higher tap matches the lower
                                                    one with delay 0 and from tap = the lower tap. While
                                                    ``T`` catches up after a stall, the two can be joined
                                                    in either order, and the record can then come from the
                                                    higher tap to the lower one with delay 0.
descriptor in the first cycle after a reset         Ignored and counted nowhere after a tap reset or a core
                                                    reset (the buffer is still in clear, and a core reset
                                                    also clears enable). A management reset does not affect
                                                    the taps.
register request in the first cycle after a reset   Held by the master and served once the management side
                                                    and the core are ready. It is never lost.
time-of-day load with traffic                       No effect on the traffic. Stamps, release times,
                                                    table ages and delays stay on the count, so no
                                                    descriptor is released early or late because of the
                                                    load, and a hop across the load keeps its true delay.
                                                    Only the reported values change, as section Time of
                                                    day gives.
TOD_LO read after a load                            The read can start only after the load's ``reg_ack``
                                                    has fallen, so it returns the loaded value plus the core
                                                    cycles from cycle L to a cycle between the read's
                                                    ``reg_req`` and ``reg_ack``. TOD_HI returns bits [39:32]
                                                    of that same value.
OFFSET_i write with traffic                         Legal. The new offset applies to the entries that
                                                    enter the tap's prefetch queue after the write reaches
                                                    the core, and entries already queued keep the release
                                                    time they were given on entry. After a raise, the
                                                    tap's entries that turned due behind its head fire
                                                    late. The common release time ``T`` stands while the
                                                    tap releases them, for at most one cycle per unit of
                                                    raise, so the descriptors of every tap that fall due
                                                    then fire late too, and all are counted in LATE.
``rec_tready`` low for a long time                  The beat on the port stays unchanged. Banks stop taking
                                                    descriptors once their record FIFOs are full, and the
                                                    entries that the waiting descriptors will match stay
                                                    held however long the stall lasts. Credits run out, due
                                                    heads wait and turn late, the buffers fill and then
                                                    drop and count. No
                                                    record is lost, and no head waits for its release time
                                                    to come round again, even across the 2^40 wrap. When
                                                    ``rec_tready`` rises, the waiting descriptors fire late
                                                    and are counted in LATE.
mgmt reset during an access                         The request is dropped and ``reg_ack`` falls. A write
                                                    may or may not have been done. A command bit may or may
                                                    not have acted. Read data is lost.
core reset during an access                         An access that is not acknowledged by the third
                                                    ``mgmt_clk`` edge after ``core_rst_n`` falls (see
                                                    Register port) is served again after the tables are
                                                    clear, on the reset register values, while the master
                                                    holds ``reg_req``. A write is then done on the reset
                                                    state, so a command bit acts at most once after the
                                                    reset.
tap reset during an access                          No effect on the register port. STATUS shows that tap's
                                                    buffer as not ready until its handshake ends.
==================================================  ========================================================

Integration notes
-----------------

In scan shift the chip's clock controller drives the same 200 MHz test clock into all six
clock pins (``core_clk``, ``tap0_clk`` to ``tap3_clk`` and ``mgmt_clk``) with ``scan_en``
at 1. The block has no clock multiplexers of its own, and its 16 chains (11 core, one for
each tap and one management) never cross a clock domain.

The power grid has been designed for flip-chip bumps on a 50 um pitch for each rail, each
feeding the M9 straps over its 16 um pad footprint. The block's 3% static IR limit holds
only with that feed. A chip that feeds the block differently must share out the IR limit
again between the levels.

Port budgets count from the mean clock arrival at the block's registers, since the
neighbours balance their trees with ours. The specification limits the insertion of the
core tree to 350 ps and of each tap tree to 300 ps from its pin. The integration notes,
section Clocks, give the insertion of every tree at SS and FF against these limits.

A tap clock may stop. The descriptors in the tap's ingress pipeline when it stops (up to
three) are written into the buffer when it runs again and, after a stop of more than 64 core
cycles, released at once and counted in LATE. A tap reset held over the stop loses them
instead. The first descriptor captured after the clock starts again carries a stamp from
before the stop, so its release time is low by about the length of the stop, and after such
a stop it too is released at once and late. While a tap clock is stopped, its buffer stays
in clear on the core side after a core reset, and the rest of the engine runs. The reset
pins have no timing relation to any clock.
