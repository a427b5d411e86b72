Path inference engine integration
=================================

The path inference engine is delivered as one hard block, ``pie``, of 299.160 x 231.120 um
in ASAP7. Its signal pins sit on M4 and M5 at the four edges, its supply comes in on M8 and
M9 straps over the whole block, and everything from M1 to M7 inside the outline belongs to
the block. The chip times it through a Liberty model at each corner. This note gives what
the chip needs to place, supply, clock, reset, test and time it, with the figures of the
routed and filled database of run ``final-19``, the eighteenth pass: the block built from
synthesis with the clock tree's nets on M6 and M7 and the core tree's single-load buffers
above the leaves taken out, and the ECO ``eco-19``, which took 16 delay buffers out of
the latest core clock groups on the extraction, split 16 slow clock leaf nets before its
route, and split and routed again 3 nets over 304 ps of slew on the extraction after it.
The closing ECO ``close-10`` swapped no cell. The own checks that the tables name ran on
``final-19`` beside the whole sign-off run ``signoff-15``.

Every timing figure here rests on the SRAMs' typical-only timing views, so it is an
estimate. The tables between the markers ``generated`` and ``end`` are written by
``flow/integration_tables.py`` (``make integration-doc``) from the reports of the project's
own checks, and each names the run that made its report. The rest is written by hand, and
its figures name their runs as well.

Hand-off views
--------------

``make views`` builds the views from the routed database, the final parasitics and the GDS,
and puts them in ``build/pie/views/``. Each timing model is written in an openroad session
of its own, with propagated clocks and the extracted parasitics, from the functional
constraints less ``set_driving_cell``. The abstract and the three timing models are small
and are also committed under ``views/``; ``make views-commit`` copies them there from the
build, and every sign-off run checks that the committed files equal the built ones.

====================  =============================  =========  ==============================
View                  File                           Committed  Contents
====================  =============================  =========  ==============================
timing model, SS      ``pie_slow.lib``               yes        0.63 V, 100 C
timing model, TT      ``pie_typical.lib``            yes        0.7 V, 25 C
timing model, FF      ``pie_fast.lib``               yes        0.77 V, 0 C
abstract              ``pie.lef``                    yes        outline, pins, obstructions,
                                                                supply straps
netlist               ``pie.v``                      no         logic cells only
physical netlist      ``pie_physical.v``             no         with taps, fillers and supplies
parasitics            ``pie.spef``                   no         one extraction for all corners
constraints           ``pie_func.sdc``,              no         each mode with its crossing
                      ``pie_scan.sdc``                          bounds in place
layout                ``pie.def``, ``pie.gds``       no         routed and filled block
====================  =============================  =========  ==============================

The platform's extraction rules hold one process corner, so there is one SPEF and each
corner reads it. The views were built from ``final-19`` in run ``views-16`` and checked
against the block in run ``check-views-13`` (``make check-views``), beside ``signoff-15``.

What the timing models contain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input has a setup and a hold margin against its clock pin, and each output a
clock-to-output table over its load, with the clock's insertion inside both. The clock pins
carry their insertion as clock-tree arcs, so the chip must time the block with propagated
clocks. With ideal clocks the timer takes the insertion out of every arc.

``write_timing_model`` leaves out the constraints' derates and uncertainty, so the models
give the block's timing without them. The chip applies its own uncertainty, and its 5%
derates reach the clock-to-output arcs but not the setup and hold margins. The port table
below therefore gives the slack that the block leaves both ways, and the chip must keep the
smaller figure. The difference is largest for input hold at FF, where the tap inputs read
7.1 ps under the block's constraints without the port driver (tap 1,
``tap1_desc[127]``) and the models read 32.4 ps (``check-views-10``).

The writer builds an output's table from its driver's delay over the load alone, so the
tables left out the wire inside the block, and read up to 35 ps over flat timing at SS in
``views-1``. ``flow/views.tcl`` moves each table to the flat arrival at 10 fF plus the pin's
own capacitance, which the timer adds to the chip's load. At other loads the tables follow
the driver's slope. An output has a single table, the late arrival, which the timer also
reads for hold. The early arrival lies up to 30.3 ps before it at SS, 22.2 ps at TT and
17.6 ps at FF (``check-views-10``), so output hold at the chip reads optimistic by that much.
The views check confirms that this is less than the output hold slack that the block leaves
under its own constraints.

The resets, ``scan_en`` and the scan ports have no budget in mode ``func``. The models give
the reset pins a setup margin only, from their crossing bounds, and scan shift is timed
with ``pie_scan.sdc`` at the chip.

Clocks
------

The block has six clock pins and no clock multiplexer. The chip drives each from its own
source in mode ``func``, and the same 200 MHz test clock into all six in mode ``scan``.

==============  ========  ==========  ==================================
Pin             Edge      Period      Source
==============  ========  ==========  ==================================
``core_clk``    north     888 ps      chip PLL, 1.125 GHz
``tapN_clk``    west      1,505 ps    tap SerDes word clock, 664.0625 MHz
                                      +/-100 ppm (N = 0..3)
``mgmt_clk``    south     10 ns       management clock, 100 MHz
==============  ========  ==========  ==================================

The insertion delay runs from the clock pin to the clock pins of the registers and of the
SRAMs, at SS and FF, with the extracted parasitics. The specification limits the core tree
to 350 ps and each tap tree to 300 ps, and the skew of every tree to 80 ps. The core tree
misses its insertion limit (see Known limits).

.. generated clocks

From run ``check-clocks-21`` (check_clocks.log).

========  ======  =====  =========  ========  =========  ========  =========
Clock     Corner  Sinks  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
========  ======  =====  =========  ========  =========  ========  =========
core_clk  SS      30695  18         302.8     325.2      346.9     44.1
core_clk  FF      30695  18         204.7     228.4      252.6     47.9
mgmt_clk  SS      84     0          406.6     407.9      409.7     3.2
mgmt_clk  FF      84     0          249.9     251.4      253.4     3.5
tap0_clk  SS      508    2          239.0     247.4      258.0     19.0
tap0_clk  FF      508    2          151.0     159.9      168.9     17.9
tap1_clk  SS      508    2          246.3     258.0      275.0     28.7
tap1_clk  FF      508    2          155.1     167.9      187.3     32.2
tap2_clk  SS      508    2          251.8     256.9      267.6     15.7
tap2_clk  FF      508    2          160.7     165.4      172.2     11.6
tap3_clk  SS      508    2          242.8     251.8      262.4     19.6
tap3_clk  FF      508    2          153.9     162.2      174.4     20.4
========  ======  =====  =========  ========  =========  ========  =========

.. end clocks

The SRAM clock pins are included above: the ten bank SRAMs and the read clocks of the eight
register files on the core tree, and each tap's two write clocks on its own tree. Each has
a leaf buffer of its own beside the leaf buffer of its slice, placed in the clock tree
stage (``flow/cts.tcl``), so its arrival follows the slice's registers.

.. generated sram-clocks

From run ``check-clocks-21`` (check_clocks.log).

========  ======  =========  ========  =========  ========  ===========
Clock     Corner  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
========  ======  =========  ========  =========  ========  ===========
core_clk  SS      18         313.8     324.1      335.2     21.4
core_clk  FF      18         213.9     230.1      239.8     25.9
tap0_clk  SS      2          254.9     256.5      258.0     3.1
tap0_clk  FF      2          163.2     164.8      166.4     3.2
tap1_clk  SS      2          256.2     259.1      261.9     5.7
tap1_clk  FF      2          162.1     164.8      167.4     5.3
tap2_clk  SS      2          263.5     265.6      267.6     4.1
tap2_clk  FF      2          168.2     170.2      172.2     4.0
tap3_clk  SS      2          259.7     259.9      260.2     0.5
tap3_clk  FF      2          166.0     166.2      166.5     0.5
========  ======  =========  ========  =========  ========  ===========

.. end sram-clocks

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, because the
neighbours balance their trees with ours. At the chip, an input with budget B therefore
arrives at most M + B after the clock edge at the block's pin, where M is the mean clock
arrival in the table, and no earlier than M. An output with budget B changes no earlier
than M and settles no later than M + T - B, where T is the period. For example, ``rec_tready`` at SS may arrive up to
355 ps after the mean core arrival of 295.8 ps, that is 651 ps after the edge at
``core_clk`` (``check-views-10``).

The table gives the worst slack of each group. "Setup" and "Hold" are flat timing under the
block's constraints (derates and uncertainty, without the port driver), and "Model" is the
same budget as the models read it, before the chip's uncertainty.

.. generated ports

From run ``check-views-13`` (check_views.rpt).

======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ===================  ================  ===============
Corner  Ports        Clock     Budget max / min (ps)  Mean clock (ps)  Setup left (ps)  at                  Hold left (ps)  at                   Model setup (ps)  Model hold (ps)
======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ===================  ================  ===============
SS      1 input      core_clk  355 / 0                289.9            49.6             ``rec_tready``      118.2           ``rec_tready``       124.1             164.1
TT      1 input      core_clk  355 / 0                234.8            149.4            ``rec_tready``      84.0            ``rec_tready``       213.9             122.5
FF      1 input      core_clk  355 / 0                206.5            186.0            ``rec_tready``      69.0            ``rec_tready``       246.3             103.9
SS      273 outputs  core_clk  445 / 0                289.9            134.6            ``rec_tvalid``      86.2            ``rec_tdata[42]``    175.0             116.5
TT      273 outputs  core_clk  445 / 0                234.8            213.4            ``rec_tvalid``      63.6            ``rec_tdata[42]``    250.0             88.0
FF      273 outputs  core_clk  445 / 0                206.5            269.7            ``rec_tvalid``      38.8            ``rec_tdata[42]``    303.6             59.4
SS      46 inputs    mgmt_clk  4000 / 0               376.6            5167.3           ``reg_req``         127.4           ``reg_wdata[30]``    5526.9            182.3
TT      46 inputs    mgmt_clk  4000 / 0               284.8            5324.5           ``reg_req``         87.3            ``reg_wdata[30]``    5668.5            130.4
FF      46 inputs    mgmt_clk  4000 / 0               233.9            5403.2           ``reg_req``         60.4            ``reg_we``           5738.8            97.4
SS      33 outputs   mgmt_clk  4000 / 0               376.6            5552.3           ``reg_ack``         92.8            ``reg_rdata[6]``     5859.4            123.8
TT      33 outputs   mgmt_clk  4000 / 0               284.8            5597.8           ``reg_ack``         65.0            ``reg_rdata[6]``     5902.7            88.3
FF      33 outputs   mgmt_clk  4000 / 0               233.9            5627.3           ``reg_ack``         45.4            ``reg_rdata[1]``     5930.8            64.3
SS      113 inputs   tap0_clk  680 / 0                224.3            598.3            ``tap0_desc[106]``  42.3            ``tap0_desc[13]``    672.3             77.3
TT      113 inputs   tap0_clk  680 / 0                173.6            653.1            ``tap0_desc[67]``   26.5            ``tap0_desc[26]``    720.0             55.3
FF      113 inputs   tap0_clk  680 / 0                146.4            678.4            ``tap0_desc[34]``   14.3            ``tap0_desc[26]``    741.0             39.6
SS      113 inputs   tap1_clk  680 / 0                231.8            586.4            ``tap1_desc[3]``    32.7            ``tap1_desc[118]``   662.4             68.0
TT      113 inputs   tap1_clk  680 / 0                180.1            654.7            ``tap1_desc[3]``    15.2            ``tap1_desc[123]``   723.2             43.9
FF      113 inputs   tap1_clk  680 / 0                152.7            686.4            ``tap1_desc[70]``   -0.2            ``tap1_desc[2]``     749.2             26.6
SS      113 inputs   tap2_clk  680 / 0                232.2            599.7            ``tap2_desc[63]``   38.4            ``tap2_desc_valid``  674.3             73.8
TT      113 inputs   tap2_clk  680 / 0                179.6            654.0            ``tap2_desc[63]``   25.4            ``tap2_desc_valid``  721.3             54.3
FF      113 inputs   tap2_clk  680 / 0                151.2            680.6            ``tap2_desc[16]``   13.5            ``tap2_desc[25]``    743.9             39.0
SS      113 inputs   tap3_clk  680 / 0                227.3            597.3            ``tap3_desc[22]``   36.3            ``tap3_desc[123]``   671.9             71.6
TT      113 inputs   tap3_clk  680 / 0                175.7            657.5            ``tap3_desc[22]``   19.1            ``tap3_desc[123]``   724.9             47.8
FF      113 inputs   tap3_clk  680 / 0                148.1            686.0            ``tap3_desc[62]``   6.4             ``tap3_desc[123]``   748.7             31.5
======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ===================  ================  ===============

.. end ports

Gray-coded crossings
--------------------

Each tap's write pointer (7 bits, tap to core), read pointer (7 bits, core to tap), drop
count (8 bits, tap to core) and time of day (40 bits, core to tap) cross as Gray codes from
one register into a two-flop synchronizer. The spread of the bits' arrivals at the
synchronizer must stay within 400 ps, and every bit's delay from its launching clock pin
within one launching period. These paths lie inside the block, so the chip has nothing to
do for them beyond keeping the block's clocks within their insertion limits.

.. generated gray

From run ``check-gray-17`` (check_gray.log).

======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
Corner  Tap  Bus            Spread (ps)  Bit delay min (ps)  Bit delay max (ps)  Period (ps)  Left (ps)  Result
======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
SS      0    write pointer  22.0         87.4                109.8               1505         1395.2     ok
SS      0    read pointer   43.5         86.1                126.5               888          761.5      ok
SS      0    drop count     29.5         75.2                104.5               1505         1400.5     ok
SS      0    time of day    115.7        148.7               261.9               888          626.1      ok
SS      1    write pointer  26.5         85.0                110.1               1505         1394.9     ok
SS      1    read pointer   39.7         84.5                124.1               888          763.9      ok
SS      1    drop count     88.3         75.4                158.8               1505         1346.2     ok
SS      1    time of day    114.1        146.7               258.0               888          630.0      ok
SS      2    write pointer  28.3         86.9                115.4               1505         1389.6     ok
SS      2    read pointer   37.1         87.6                124.6               888          763.4      ok
SS      2    drop count     27.5         76.4                103.8               1505         1401.2     ok
SS      2    time of day    81.6         96.2                177.9               888          710.1      ok
SS      3    write pointer  30.5         85.6                110.4               1505         1394.6     ok
SS      3    read pointer   35.6         87.4                124.1               888          763.9      ok
SS      3    drop count     26.8         74.5                101.3               1505         1403.7     ok
SS      3    time of day    84.8         93.8                165.0               888          723.0      ok
FF      0    write pointer  12.7         45.3                58.4                1505         1446.6     ok
FF      0    read pointer   25.8         44.6                67.1                888          820.9      ok
FF      0    drop count     16.9         38.6                55.2                1505         1449.8     ok
FF      0    time of day    49.9         87.5                134.9               888          753.1      ok
FF      1    write pointer  17.9         44.1                58.8                1505         1446.2     ok
FF      1    read pointer   22.2         43.8                65.9                888          822.1      ok
FF      1    drop count     45.7         38.8                80.1                1505         1424.9     ok
FF      1    time of day    47.3         86.7                134.7               888          753.3      ok
FF      2    write pointer  16.7         45.1                62.0                1505         1443.0     ok
FF      2    read pointer   20.8         45.2                66.0                888          822.0      ok
FF      2    drop count     15.6         39.2                54.3                1505         1450.7     ok
FF      2    time of day    37.9         48.8                84.4                888          803.6      ok
FF      3    write pointer  18.9         44.3                58.8                1505         1446.2     ok
FF      3    read pointer   21.2         45.4                66.2                888          821.8      ok
FF      3    drop count     15.2         38.3                53.5                1505         1451.5     ok
FF      3    time of day    35.6         47.5                74.8                888          813.2      ok
======  ===  =============  ===========  ==================  ==================  ===========  =========  ======

.. end gray

Reset
-----

Each domain has an active-low reset pin that may be asserted and released at any time and
in any order. The figures of this section are those of the specification, section Resets,
which the bench checks. A pin change reaches the logic on the third rising edge of the
domain's own clock, so a reset pulse must last at least 4 cycles of that clock with the
clock running: 3.6 ns for the core, 6.0 ns for a tap and 40 ns for the management side. A
reset whose clock is stopped acts once the clock runs. The reset pins have no timing
relation to any clock.

After power-up we recommend this order. It is not required, but it gives the shortest path
to traffic.

=====  ===========================================  ============================================
Step   Action                                       Then
=====  ===========================================  ============================================
1      assert all six resets, start all clocks,     every domain is in reset
       and wait 4 cycles of the slowest clock
       (40 ns)
2      release ``core_rst_n``                       the tables clear, and STATUS shows ready
                                                    260 core cycles (0.23 us) later
3      release ``mgmt_rst_n``                       a register request raised now is held and
                                                    served once the core is ready
4      release ``tap0_rst_n`` to ``tap3_rst_n``     each tap's buffer leaves its clear after
                                                    its reset handshake; descriptors presented
                                                    20 tap cycles (30 ns) or more after the
                                                    rise are accepted
5      write CONTROL with enable set                descriptors presented after this write's
                                                    ``reg_ack`` are accepted
=====  ===========================================  ============================================

A core reset sets enable back to 0 and puts every tap buffer through its handshake, so step
5 is repeated after any core reset. A tap reset affects only its own tap, and a management
reset only the register port. A tap whose clock is stopped keeps its buffer in clear on the
core side, while the rest of the engine runs.

Scan
----

The block has 16 scan chains, 11 in the core domain and one in each tap and in the
management domain. No chain crosses a clock domain, so no lockup latch is needed. In shift
the chip holds ``scan_en`` at 1 and drives the same 200 MHz test clock into all six clock
pins. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and the scan pins are on the
south edge. Every scan flop is an ``SDFH``, whose output is inverted, so a chain of odd
length delivers its input inverted. The scan ports are budgeted at 2 ns in and out in
mode ``scan``, counted from the mean arrival of the test clock.

.. generated scan

From run ``cts-23`` (scan_chains.txt).

=====  ===============  ================  ========  =====  =======  ====================
Chain  In               Out               Domain    Flops  Inverts  Load at 200 MHz (us)
=====  ===============  ================  ========  =====  =======  ====================
0      ``scan_in[0]``   ``scan_out[0]``   core_clk  2788   no       13.94
1      ``scan_in[1]``   ``scan_out[1]``   core_clk  2789   yes      13.95
2      ``scan_in[2]``   ``scan_out[2]``   core_clk  2789   yes      13.95
3      ``scan_in[3]``   ``scan_out[3]``   core_clk  2789   yes      13.95
4      ``scan_in[4]``   ``scan_out[4]``   core_clk  2789   yes      13.95
5      ``scan_in[5]``   ``scan_out[5]``   core_clk  2788   no       13.94
6      ``scan_in[6]``   ``scan_out[6]``   core_clk  2789   yes      13.95
7      ``scan_in[7]``   ``scan_out[7]``   core_clk  2789   yes      13.95
8      ``scan_in[8]``   ``scan_out[8]``   core_clk  2789   yes      13.95
9      ``scan_in[9]``   ``scan_out[9]``   core_clk  2789   yes      13.95
10     ``scan_in[10]``  ``scan_out[10]``  core_clk  2789   yes      13.95
11     ``scan_in[11]``  ``scan_out[11]``  tap0_clk  506    no       2.53
12     ``scan_in[12]``  ``scan_out[12]``  tap1_clk  506    no       2.53
13     ``scan_in[13]``  ``scan_out[13]``  tap2_clk  506    no       2.53
14     ``scan_in[14]``  ``scan_out[14]``  tap3_clk  506    no       2.53
15     ``scan_in[15]``  ``scan_out[15]``  mgmt_clk  84     no       0.42
=====  ===============  ================  ========  =====  =======  ====================

.. end scan

The longest chain loads in 11.57 us at 200 MHz. The chains are those stitched again after
the clock tree, and the scan shift simulation on the routed netlist checks that every chain
shifts through its whole length.

Power and IR drop
-----------------

The block drew 196.5 mW at TT on the bench's workload in sign-off's power check (run
``signoff-15``, on ``final-19``). The ten bank SRAMs
are counted at 6 mW each and the eight register files at 2 mW each, as the specification's limits
set them.

Sign-off read a static drop of 2.07% on VDD and 1.67% on VSS of 0.7 V, against 3% (run ``signoff-15``, on
``final-19``); the own script read 2.56% on VDD and 2.11% on VSS (run ``ir-route-17``, on ``final-19``). Both rest on
this feed model, which the chip must match.

* Each rail has flip-chip bumps on a 50 um grid centred on the block, VSS half a pitch east
  of VDD, which gives 24 bumps for each rail over the block.
* Each bump has a 16 um pad, and feeds every crossing of its rail's M8 and M9 straps under
  the pad: 150 feed points for VDD and 165 for VSS. Sign-off reads them from
  ``signoff/pie.toml``.

A chip that feeds the block differently must share out the 3% again between the levels.

Pins
----

The signal pins are placed by region: the taps on the west edge, each in the span of its
tap's region, the record stream on the east edge, the register port, the management clock
and the scan pins on the south edge, and the core clock and reset at the centre of the
north edge. Every pin is a 0.024 um wide shape reaching 0.24 um into the block.

.. generated pins

From run ``views-16`` (pie.lef).

Block 299.160 x 231.120 um; signal pins by edge: north 2, west 524, south 114, east 290. The position is the pin centre along its edge, from the south-west corner.

=====  ====================  ====  =====  =========  =======
Edge   Port                  Pins  Layer  From (um)  To (um)
=====  ====================  ====  =====  =========  =======
north  ``core_clk``          1     M5     183.804    183.804
north  ``core_rst_n``        1     M5     185.820    185.820
west   ``tap3_desc[127:0]``  128   M4     3.180      57.852
west   ``tap3_rst_n``        1     M4     30.108     30.108
west   ``tap3_desc_valid``   1     M4     30.492     30.492
west   ``tap3_clk``          1     M4     30.924     30.924
west   ``tap2_desc[127:0]``  128   M4     59.868     114.540
west   ``tap2_rst_n``        1     M4     86.796     86.796
west   ``tap2_desc_valid``   1     M4     87.228     87.228
west   ``tap2_clk``          1     M4     87.612     87.612
west   ``tap1_desc[127:0]``  128   M4     116.556    171.276
west   ``tap1_rst_n``        1     M4     143.484    143.484
west   ``tap1_desc_valid``   1     M4     143.916    143.916
west   ``tap1_clk``          1     M4     144.348    144.348
west   ``tap0_desc[127:0]``  128   M4     173.244    227.964
west   ``tap0_rst_n``        1     M4     200.172    200.172
west   ``tap0_desc_valid``   1     M4     200.604    200.604
west   ``tap0_clk``          1     M4     201.036    201.036
south  ``mgmt_clk``          1     M5     168.588    168.588
south  ``mgmt_rst_n``        1     M5     168.876    168.876
south  ``reg_ack``           1     M5     169.164    169.164
south  ``reg_req``           1     M5     169.452    169.452
south  ``reg_we``            1     M5     169.740    169.740
south  ``scan_en``           1     M5     170.028    170.028
south  ``reg_addr[11:0]``    12    M5     170.316    173.484
south  ``reg_rdata[31:0]``   32    M5     173.772    182.652
south  ``reg_wdata[31:0]``   32    M5     182.940    191.820
south  ``scan_in[15:0]``     16    M5     192.108    196.428
south  ``scan_out[15:0]``    16    M5     196.716    200.988
east   ``rec_tkeep[31:0]``   32    M4     3.180      27.276
east   ``rec_tdata[255:0]``  256   M4     28.044     226.428
east   ``rec_tvalid``        1     M4     227.196    227.196
east   ``rec_tready``        1     M4     227.964    227.964
=====  ====================  ====  =====  =========  =======

.. end pins

Supply
------

The supply pins are the block's M9 and M8 straps. The chip joins its M9 grid and bumps to
the M9 straps, which run north-south over the whole block. The M8 straps run east-west
under them and are joined to them inside the block.

.. generated supply

From run ``views-16`` (pie.lef).

===  =====  ===========  ======  ==========  ==========  =============  ============
Net  Layer  Runs         Straps  Width (um)  Pitch (um)  First at (um)  Last at (um)
===  =====  ===========  ======  ==========  ==========  =============  ============
VDD  M9     north-south  49      1.6         6           5.86           293.86
VDD  M8     east-west    38      1.6         6           5.86           227.86
VSS  M9     north-south  49      1.6         6           2.86           290.86
VSS  M8     east-west    38      1.6         6           2.86           224.86
===  =====  ===========  ======  ==========  ==========  =============  ============

.. end supply

Above the block
---------------

The chip must keep these clear over the block's outline:

* M1 to M7 entirely. The abstract obstructs them over the whole outline.
* M8 and M9 for anything but the supply. The chip's supply on these layers must meet the
  block's straps on their own tracks, and no signal of the chip may cross the block on them,
  because the block was extracted without wires above its own.

The chip's bumps over the block must sit on the sites of the feed model above, since moving
one changes the IR figure.

Known limits
------------

The whole sign-off run ``signoff-15`` read ``final-19`` and ``views-16`` and ended SIGNOFF PASS.
Setup is +15.3 ps at SS, hold +4.0 ps at FF in both modes, the worst pin slew 281.8 ps at SS (271.7 ps at
FF) against 320, and the register clock-pin slew at TT at most 49.90 ps against 60. The die is
299.160 x 231.120 um (69,142.9 um2), within the specification's 68,100 to 70,200 um2. The core tree's
insertion is 346.9 ps at SS against 350 ps, with a skew of 44.1 ps, and the tap trees'
insertion at most 275.0 ps against 300 ps (``check-clocks-21``); the core's port budgets
count from the mean arrival, 325.2 ps in that check. No limit of the project is missed, so
no row of the pending list stands here.

The views add these limits.

* The timing models leave out derates and uncertainty, and an output's clock-to-output is
  the late arrival at hold too (see What the timing models contain, and ``check-views-10``).
* The models cover mode ``func`` only. Scan shift at the chip is timed flat or with
  ``pie_scan.sdc``.
* One SPEF serves every corner, since the platform's extraction rules hold one corner.
* The SRAMs have typical views only, read at every corner, so every timing figure and the
  SRAM power are estimates.
