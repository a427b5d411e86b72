Path inference engine integration
=================================

The path inference engine is delivered as one hard block, ``pie``, of 299.160 x 231.120 um
in ASAP7. Its signal pins sit on M4 and M5 at the four edges, its supply comes in on M8 and
M9 straps over the whole block, and everything from M1 to M7 inside the outline belongs to
the block. The chip times it through a Liberty model at each corner. This note gives what
the chip needs to place, supply, clock, reset, test and time it, with the figures of the
routed and filled database of run ``final-16``, the seventeenth pass: the block built from
synthesis with the join bank's sweep margin of 256, the clock tree's nets on M6 and M7, and
the ECO ``eco-16``, which split 13 slow clock leaf nets before its route and found no net
over 304 ps of slew on the extraction after it (see Known limits). The closing ECO
``close-7`` swapped no cell. The own checks that the tables name ran on ``final-16`` beside
the whole sign-off run ``signoff-14``.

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
corner reads it. The views were built from ``final-16`` in run ``views-14`` and checked
against the block in run ``check-views-11`` (``make check-views``), beside ``signoff-14``.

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

From run ``check-clocks-18`` (check_clocks.log).

========  ======  =====  =========  ========  =========  ========  =========
Clock     Corner  Sinks  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
========  ======  =====  =========  ========  =========  ========  =========
core_clk  SS      30695  18         329.5     353.0      401.3     71.8
core_clk  FF      30695  18         221.3     244.4      280.7     59.4
mgmt_clk  SS      84     0          404.2     405.4      406.8     2.6
mgmt_clk  FF      84     0          248.8     250.2      251.7     2.9
tap0_clk  SS      508    2          237.8     246.5      257.0     19.1
tap0_clk  FF      508    2          150.2     159.2      168.2     18.0
tap1_clk  SS      508    2          246.2     257.7      274.1     27.9
tap1_clk  FF      508    2          154.9     167.7      186.4     31.5
tap2_clk  SS      508    2          249.3     254.8      265.4     16.1
tap2_clk  FF      508    2          158.6     163.8      170.4     11.8
tap3_clk  SS      508    2          241.0     250.8      261.5     20.5
tap3_clk  FF      508    2          152.5     161.7      172.9     20.4
========  ======  =====  =========  ========  =========  ========  =========

.. end clocks

The SRAM clock pins are included above: the ten bank SRAMs and the read clocks of the eight
register files on the core tree, and each tap's two write clocks on its own tree. Each has
a leaf buffer of its own beside the leaf buffer of its slice, placed in the clock tree
stage (``flow/cts.tcl``), so its arrival follows the slice's registers.

.. generated sram-clocks

From run ``check-clocks-18`` (check_clocks.log).

========  ======  =========  ========  =========  ========  ===========
Clock     Corner  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
========  ======  =========  ========  =========  ========  ===========
core_clk  SS      18         342.5     353.2      370.6     28.1
core_clk  FF      18         235.9     247.4      266.1     30.2
tap0_clk  SS      2          254.9     255.9      257.0     2.1
tap0_clk  FF      2          163.4     164.5      165.7     2.3
tap1_clk  SS      2          255.7     258.3      260.9     5.2
tap1_clk  FF      2          161.6     164.0      166.4     4.8
tap2_clk  SS      2          262.4     263.9      265.4     3.0
tap2_clk  FF      2          167.6     169.0      170.4     2.8
tap3_clk  SS      2          259.5     260.5      261.5     2.0
tap3_clk  FF      2          166.1     167.2      168.3     2.2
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

From run ``check-views-11`` (check_views.rpt).

======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ===================  ================  ===============
Corner  Ports        Clock     Budget max / min (ps)  Mean clock (ps)  Setup left (ps)  at                  Hold left (ps)  at                   Model setup (ps)  Model hold (ps)
======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ===================  ================  ===============
SS      1 input      core_clk  355 / 0                315.7            43.7             ``rec_tready``      113.5           ``rec_tready``       121.0             163.0
TT      1 input      core_clk  355 / 0                253.2            134.6            ``rec_tready``      88.5            ``rec_tready``       202.0             129.7
FF      1 input      core_clk  355 / 0                221.4            180.0            ``rec_tready``      70.5            ``rec_tready``       242.6             107.4
SS      273 outputs  core_clk  445 / 0                315.7            144.6            ``rec_tvalid``      83.0            ``rec_tdata[201]``   184.6             114.2
TT      273 outputs  core_clk  445 / 0                253.2            230.0            ``rec_tvalid``      54.1            ``rec_tdata[198]``   265.9             78.5
FF      273 outputs  core_clk  445 / 0                221.4            276.3            ``rec_tkeep[16]``   35.7            ``rec_tdata[198]``   310.0             56.7
SS      46 inputs    mgmt_clk  4000 / 0               374.2            5212.3           ``reg_req``         100.2           ``reg_req``          5569.6            153.5
TT      46 inputs    mgmt_clk  4000 / 0               283.2            5358.2           ``reg_req``         66.1            ``reg_req``          5700.4            108.4
FF      46 inputs    mgmt_clk  4000 / 0               232.7            5431.8           ``reg_req``         44.4            ``reg_req``          5765.9            80.2
SS      33 outputs   mgmt_clk  4000 / 0               374.2            5552.5           ``reg_ack``         93.3            ``reg_rdata[26]``    5859.5            124.3
TT      33 outputs   mgmt_clk  4000 / 0               283.2            5598.5           ``reg_ack``         65.1            ``reg_rdata[26]``    5903.3            88.4
FF      33 outputs   mgmt_clk  4000 / 0               232.7            5627.3           ``reg_ack``         45.9            ``reg_rdata[13]``    5930.7            64.8
SS      113 inputs   tap0_clk  680 / 0                223.5            597.9            ``tap0_desc[106]``  41.9            ``tap0_desc[12]``    671.7             76.9
TT      113 inputs   tap0_clk  680 / 0                172.8            653.0            ``tap0_desc[106]``  26.4            ``tap0_desc[12]``    719.7             55.0
FF      113 inputs   tap0_clk  680 / 0                145.8            678.5            ``tap0_desc[34]``   14.4            ``tap0_desc[18]``    741.0             39.6
SS      113 inputs   tap1_clk  680 / 0                231.6            585.3            ``tap1_desc[5]``    33.5            ``tap1_desc[118]``   661.3             68.7
TT      113 inputs   tap1_clk  680 / 0                180.0            653.8            ``tap1_desc[5]``    16.2            ``tap1_desc[118]``   722.2             44.7
FF      113 inputs   tap1_clk  680 / 0                152.5            687.7            ``tap1_desc[33]``   0.4             ``tap1_desc[58]``    751.0             26.6
SS      113 inputs   tap2_clk  680 / 0                230.5            599.4            ``tap2_desc[63]``   41.0            ``tap2_desc_valid``  673.9             76.3
TT      113 inputs   tap2_clk  680 / 0                178.0            653.9            ``tap2_desc[63]``   26.4            ``tap2_desc[25]``    721.1             55.3
FF      113 inputs   tap2_clk  680 / 0                149.8            680.7            ``tap2_desc[63]``   13.9            ``tap2_desc[25]``    743.9             39.2
SS      113 inputs   tap3_clk  680 / 0                226.5            595.8            ``tap3_desc[20]``   35.8            ``tap3_desc[123]``   670.4             70.9
TT      113 inputs   tap3_clk  680 / 0                175.1            656.8            ``tap3_desc[20]``   18.7            ``tap3_desc[123]``   724.1             47.2
FF      113 inputs   tap3_clk  680 / 0                147.7            685.4            ``tap3_desc[62]``   5.9             ``tap3_desc[123]``   748.1             30.9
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

From run ``check-gray-15`` (check_gray.log).

======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
Corner  Tap  Bus            Spread (ps)  Bit delay min (ps)  Bit delay max (ps)  Period (ps)  Left (ps)  Result
======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
SS      0    write pointer  22.7         87.5                110.5               1505         1394.5     ok
SS      0    read pointer   39.8         86.3                123.1               888          764.9      ok
SS      0    drop count     30.6         75.1                105.5               1505         1399.5     ok
SS      0    time of day    119.2        148.9               270.3               888          617.7      ok
SS      1    write pointer  24.9         85.0                109.9               1505         1395.1     ok
SS      1    read pointer   40.3         84.6                124.8               888          763.2      ok
SS      1    drop count     73.5         75.3                143.4               1505         1361.6     ok
SS      1    time of day    120.8        147.7               269.5               888          618.5      ok
SS      2    write pointer  27.6         87.0                114.7               1505         1390.3     ok
SS      2    read pointer   53.2         87.3                141.2               888          746.8      ok
SS      2    drop count     26.3         76.5                102.4               1505         1402.6     ok
SS      2    time of day    101.7        96.6                196.5               888          691.5      ok
SS      3    write pointer  29.1         85.4                109.5               1505         1395.5     ok
SS      3    read pointer   32.8         89.4                123.6               888          764.4      ok
SS      3    drop count     27.0         74.5                101.5               1505         1403.5     ok
SS      3    time of day    100.8        96.8                195.8               888          692.2      ok
FF      0    write pointer  13.1         45.4                58.8                1505         1446.2     ok
FF      0    read pointer   23.9         44.7                65.4                888          822.6      ok
FF      0    drop count     17.3         38.5                55.6                1505         1449.4     ok
FF      0    time of day    56.3         89.0                139.6               888          748.4      ok
FF      1    write pointer  15.6         44.1                58.8                1505         1446.2     ok
FF      1    read pointer   22.4         43.8                66.1                888          821.9      ok
FF      1    drop count     37.9         38.7                71.9                1505         1433.1     ok
FF      1    time of day    57.9         87.9                137.8               888          750.2      ok
FF      2    write pointer  16.3         45.1                61.6                1505         1443.4     ok
FF      2    read pointer   24.6         45.1                70.5                888          817.5      ok
FF      2    drop count     15.6         39.2                54.2                1505         1450.8     ok
FF      2    time of day    47.0         49.0                94.3                888          793.7      ok
FF      3    write pointer  17.9         44.2                58.3                1505         1446.7     ok
FF      3    read pointer   18.5         46.1                65.6                888          822.4      ok
FF      3    drop count     15.4         38.3                53.6                1505         1451.4     ok
FF      3    time of day    46.0         49.1                93.5                888          794.5      ok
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

From run ``cts-20`` (scan_chains.txt).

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

The block drew 196.6 mW at TT on the bench's workload in sign-off's power check (run
``signoff-14``, on ``final-16``; 194.98 mW on the sixteenth pass in ``signoff-13``). The
ten bank SRAMs
are counted at 6 mW each and the eight register files at 2 mW each, as the locked limits
set them.

Sign-off read a static drop of 2.06% of 0.7 V on VDD and 1.69% on VSS, against 3% (run
``signoff-14``, on ``final-16``); the own script read 2.60% and 2.11% (run
``ir-route-15``, on ``final-16``). Both rest on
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

From run ``views-14`` (pie.lef).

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

From run ``views-14`` (pie.lef).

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

The whole sign-off run ``signoff-14`` read ``final-16`` and ``views-14`` and ended SIGNOFF
PASS. Setup is +18.7 ps at SS, hold +4.0 ps at FF in both modes, the worst data slew
298.5 ps at FF against 320, and the register clock-pin slew at TT at most 50.68 ps against
60. The die is 299.160 x 231.120 um (69,142.9 um2), within the locked 68,100 to
70,200 um2. One of the project's limits is missed, on the row of the pending list named in
parentheses.

* The core tree's insertion is 401.3 ps at SS against 350 ps, and its skew 71.8 ps at SS
  (``check-clocks-18``) (``clock_insertion``). The chip's tree must allow for it. The
  core's port budgets count from the mean arrival, 353.0 ps in that check. The tap trees
  meet 300 ps (at most 274.1 ps).

The views add these limits.

* The timing models leave out derates and uncertainty, and an output's clock-to-output is
  the late arrival at hold too (see What the timing models contain, and ``check-views-10``).
* The models cover mode ``func`` only. Scan shift at the chip is timed flat or with
  ``pie_scan.sdc``.
* One SPEF serves every corner, since the platform's extraction rules hold one corner.
* The SRAMs have typical views only, read at every corner, so every timing figure and the
  SRAM power are estimates.
