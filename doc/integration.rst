Path inference engine integration
=================================

The path inference engine is delivered as one hard block, ``pie``, of 299.160 x 231.120 um
in ASAP7. Its signal pins sit on M4 and M5 at the four edges, its supply comes in on M8 and
M9 straps over the whole block, and everything from M1 to M7 inside the outline belongs to
the block. The chip times it through a Liberty model at each corner. This note gives what
the chip needs to place, supply, clock, reset, test and time it, with the figures of the
routed and filled database of run ``final-15``, the sixteenth pass: the block built with
the clock tree's nets on M6 and M7, the ECO ``eco-15``, which split 24 slow clock leaf nets
before its route, and the closing ECO ``close-6``, which swapped 65 cells for their SLVT
twins and changed no wire (see Known limits). The own checks that the tables name ran on
``final-15`` beside the whole sign-off run ``signoff-13``.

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
corner reads it. The views were built from ``final-15`` in run ``views-13`` and checked
against the block in run ``check-views-10`` (``make check-views``), beside ``signoff-13``.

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

From run ``check-clocks-17`` (check_clocks.log).

========  ======  =====  =========  ========  =========  ========  =========
Clock     Corner  Sinks  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
========  ======  =====  =========  ========  =========  ========  =========
core_clk  SS      30695  18         311.5     331.6      355.3     43.8
core_clk  FF      30695  18         216.4     231.9      261.7     45.4
mgmt_clk  SS      84     0          413.5     415.5      417.8     4.4
mgmt_clk  FF      84     0          253.3     255.6      258.0     4.7
tap0_clk  SS      508    2          248.4     256.7      268.0     19.5
tap0_clk  FF      508    2          154.8     164.0      172.0     17.2
tap1_clk  SS      508    2          247.1     255.6      263.3     16.2
tap1_clk  FF      508    2          156.2     164.3      172.2     16.0
tap2_clk  SS      508    2          252.7     261.3      270.2     17.5
tap2_clk  FF      508    2          161.1     170.1      180.5     19.4
tap3_clk  SS      508    2          242.3     252.0      264.2     21.9
tap3_clk  FF      508    2          153.7     163.2      176.9     23.2
========  ======  =====  =========  ========  =========  ========  =========

.. end clocks

The SRAM clock pins are included above: the ten bank SRAMs and the read clocks of the eight
register files on the core tree, and each tap's two write clocks on its own tree. Each has
a leaf buffer of its own beside the leaf buffer of its slice, placed in the clock tree
stage (``flow/cts.tcl``), so its arrival follows the slice's registers.

.. generated sram-clocks

From run ``check-clocks-17`` (check_clocks.log).

========  ======  =========  ========  =========  ========  ===========
Clock     Corner  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
========  ======  =========  ========  =========  ========  ===========
core_clk  SS      18         318.5     332.9      346.9     28.4
core_clk  FF      18         223.8     235.7      255.2     31.4
tap0_clk  SS      2          267.8     267.9      268.0     0.2
tap0_clk  FF      2          171.7     171.8      172.0     0.3
tap1_clk  SS      2          256.3     258.6      260.9     4.6
tap1_clk  FF      2          162.6     164.3      166.0     3.4
tap2_clk  SS      2          263.9     267.0      270.2     6.3
tap2_clk  FF      2          168.3     171.6      175.0     6.7
tap3_clk  SS      2          258.4     259.2      260.0     1.6
tap3_clk  FF      2          165.0     165.9      166.8     1.8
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

From run ``check-views-10`` (check_views.rpt).

======  ===========  ========  =====================  ===============  ===============  =================  ==============  ==================  ================  ===============
Corner  Ports        Clock     Budget max / min (ps)  Mean clock (ps)  Setup left (ps)  at                 Hold left (ps)  at                  Model setup (ps)  Model hold (ps)
======  ===========  ========  =====================  ===============  ===============  =================  ==============  ==================  ================  ===============
SS      1 input      core_clk  355 / 0                295.8            108.7            ``rec_tready``     77.6            ``rec_tready``      180.1             122.7
TT      1 input      core_clk  355 / 0                238.8            200.7            ``rec_tready``     53.6            ``rec_tready``      263.1             91.2
FF      1 input      core_clk  355 / 0                209.7            252.8            ``rec_tready``     35.2            ``rec_tready``      310.3             68.4
SS      273 outputs  core_clk  445 / 0                295.8            146.9            ``rec_tvalid``     89.5            ``rec_tdata[67]``   186.7             120.0
TT      273 outputs  core_clk  445 / 0                238.8            225.8            ``rec_tvalid``     59.9            ``rec_tdata[63]``   261.9             84.3
FF      273 outputs  core_clk  445 / 0                209.7            260.2            ``rec_tkeep[16]``  47.3            ``rec_tdata[63]``   294.6             68.7
SS      46 inputs    mgmt_clk  4000 / 0               383.2            5192.8           ``reg_req``        124.8           ``reg_wdata[0]``    5551.9            180.3
TT      46 inputs    mgmt_clk  4000 / 0               289.5            5344.7           ``reg_req``        84.8            ``reg_wdata[20]``   5688.2            128.3
FF      46 inputs    mgmt_clk  4000 / 0               237.5            5418.5           ``reg_req``        60.7            ``reg_wdata[20]``   5753.8            97.9
SS      33 outputs   mgmt_clk  4000 / 0               383.2            5550.6           ``reg_ack``        92.1            ``reg_rdata[8]``    5857.7            123.1
TT      33 outputs   mgmt_clk  4000 / 0               289.5            5594.8           ``reg_ack``        65.0            ``reg_rdata[8]``    5899.9            88.5
FF      33 outputs   mgmt_clk  4000 / 0               237.5            5626.0           ``reg_ack``        44.1            ``reg_rdata[8]``    5929.5            63.0
SS      113 inputs   tap0_clk  680 / 0                229.3            602.4            ``tap0_desc[73]``  40.5            ``tap0_desc[107]``  676.6             76.2
TT      113 inputs   tap0_clk  680 / 0                176.8            657.4            ``tap0_desc[73]``  22.8            ``tap0_desc[107]``  724.3             51.8
FF      113 inputs   tap0_clk  680 / 0                148.7            684.8            ``tap0_desc[73]``  9.3             ``tap0_desc[107]``  747.9             34.7
SS      113 inputs   tap1_clk  680 / 0                230.8            604.6            ``tap1_desc[36]``  36.6            ``tap1_desc[66]``   678.8             72.1
TT      113 inputs   tap1_clk  680 / 0                178.3            659.0            ``tap1_desc[36]``  20.0            ``tap1_desc[66]``   725.9             48.8
FF      113 inputs   tap1_clk  680 / 0                150.1            686.3            ``tap1_desc[72]``  7.1             ``tap1_desc[127]``  749.0             32.4
SS      113 inputs   tap2_clk  680 / 0                236.6            576.6            ``tap2_desc[61]``  36.6            ``tap2_desc[0]``    652.8             72.5
TT      113 inputs   tap2_clk  680 / 0                183.7            641.1            ``tap2_desc[61]``  20.9            ``tap2_desc[0]``    709.5             50.0
FF      113 inputs   tap2_clk  680 / 0                155.5            672.8            ``tap2_desc[61]``  8.6             ``tap2_desc[0]``    737.3             34.2
SS      113 inputs   tap3_clk  680 / 0                227.4            585.1            ``tap3_desc[11]``  43.9            ``tap3_desc[100]``  660.5             79.5
TT      113 inputs   tap3_clk  680 / 0                176.2            645.8            ``tap3_desc[11]``  27.5            ``tap3_desc[100]``  713.9             56.6
FF      113 inputs   tap3_clk  680 / 0                148.9            673.1            ``tap3_desc[66]``  14.9            ``tap3_desc[7]``    736.4             40.9
======  ===========  ========  =====================  ===============  ===============  =================  ==============  ==================  ================  ===============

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

From run ``check-gray-14`` (check_gray.log).

======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
Corner  Tap  Bus            Spread (ps)  Bit delay min (ps)  Bit delay max (ps)  Period (ps)  Left (ps)  Result
======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
SS      0    write pointer  31.9         84.3                109.5               1505         1395.5     ok
SS      0    read pointer   47.1         90.0                136.7               888          751.3      ok
SS      0    drop count     27.1         74.5                101.3               1505         1403.7     ok
SS      0    time of day    107.0        142.6               258.6               888          629.4      ok
SS      1    write pointer  28.6         85.3                109.0               1505         1396.0     ok
SS      1    read pointer   60.4         87.5                148.8               888          739.2      ok
SS      1    drop count     90.9         77.6                165.9               1505         1339.1     ok
SS      1    time of day    105.4        141.0               253.5               888          634.5      ok
SS      2    write pointer  26.4         86.2                114.4               1505         1390.6     ok
SS      2    read pointer   38.3         87.2                124.6               888          763.4      ok
SS      2    drop count     40.9         76.7                117.7               1505         1387.3     ok
SS      2    time of day    70.0         92.6                172.8               888          715.2      ok
SS      3    write pointer  29.2         85.0                113.4               1505         1391.6     ok
SS      3    read pointer   31.2         94.1                124.9               888          763.1      ok
SS      3    drop count     29.7         75.3                104.5               1505         1400.5     ok
SS      3    time of day    62.6         92.3                165.6               888          722.4      ok
FF      0    write pointer  23.4         43.7                58.5                1505         1446.5     ok
FF      0    read pointer   23.3         46.8                69.8                888          818.2      ok
FF      0    drop count     15.4         38.3                53.6                1505         1451.4     ok
FF      0    time of day    45.0         82.1                133.9               888          754.1      ok
FF      1    write pointer  19.2         44.2                58.3                1505         1446.7     ok
FF      1    read pointer   29.4         45.2                75.6                888          812.4      ok
FF      1    drop count     53.6         39.7                92.0                1505         1413.0     ok
FF      1    time of day    41.9         80.4                129.1               888          758.9      ok
FF      2    write pointer  16.2         44.7                61.2                1505         1443.8     ok
FF      2    read pointer   22.0         45.2                66.1                888          821.9      ok
FF      2    drop count     22.1         39.4                61.7                1505         1443.3     ok
FF      2    time of day    30.8         47.2                83.8                888          804.2      ok
FF      3    write pointer  17.5         44.0                60.7                1505         1444.3     ok
FF      3    read pointer   17.9         48.7                66.2                888          821.8      ok
FF      3    drop count     17.1         38.7                55.2                1505         1449.8     ok
FF      3    time of day    27.4         46.9                76.6                888          811.4      ok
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

From run ``cts-19`` (scan_chains.txt).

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

The block drew 194.98 mW at TT on the bench's workload in sign-off's power check (run
``signoff-13``, on ``final-15``; 197.8 mW on the fifteenth pass in ``signoff-12``). The
ten bank SRAMs
are counted at 6 mW each and the eight register files at 2 mW each, as the locked limits
set them.

Sign-off read a static drop of 2.06% of 0.7 V on VDD and 2.11% on VSS, against 3% (run
``signoff-13``, on ``final-15``); the own script read 2.34% and 2.31% (run
``ir-route-14``, on ``final-15``). Both rest on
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

From run ``views-13`` (pie.lef).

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

From run ``views-13`` (pie.lef).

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

The block is not signed off. The whole sign-off run ``signoff-13`` read ``final-15`` and
``views-13`` and ended SIGNOFF FAIL: the electrical group failed on the slew at FF on one
net, and the goals group is OPEN on the die area below. Setup is +17.5 ps at SS, hold
+7.4 ps at FF in both modes, and the register clock-pin slew at TT at most 55.20 ps against
60. Two of the project's limits are missed, each a row of the pending list with its key in
parentheses. One of sign-off's checks fails outright. The limits of the views themselves
follow.

* The core tree's insertion is 355.3 ps at SS against 350 ps (``check-clocks-17``)
  (``clock_insertion``). The chip's tree must allow for it. The core's port budgets count
  from the mean arrival, 331.6 ps in that check. The tap trees meet 300 ps (at most
  270.2 ps).
* Fourteen AO222 inputs on ``net34912`` see up to 336.6 ps of slew at FF against 320 ps,
  312.0 ps at SS and 319.5 ps at TT (``signoff-13``). The net lies wholly inside the block,
  so the chip sees it only as the timing that the models already hold.
* The die is 299.160 x 231.120 um (69,142.9 um2), the outline of the current RTL at the
  specification's 52% starting utilization, outside the locked die area of 60,700 to
  62,500 um2 that was set on the RTL before the join bank's hold states
  (``pie:goals:die_area_um2/max``).

The views add these limits.

* The timing models leave out derates and uncertainty, and an output's clock-to-output is
  the late arrival at hold too (see What the timing models contain, and ``check-views-10``).
* The models cover mode ``func`` only. Scan shift at the chip is timed flat or with
  ``pie_scan.sdc``.
* One SPEF serves every corner, since the platform's extraction rules hold one corner.
* The SRAMs have typical views only, read at every corner, so every timing figure and the
  SRAM power are estimates.
