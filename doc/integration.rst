Path inference engine integration
=================================

The path inference engine is delivered as one hard block, ``pie``, of 282.312 x 218.160 um
in ASAP7. Its signal pins sit on M4 and M5 at the four edges, its supply comes in on M8 and
M9 straps over the whole block, and everything from M1 to M7 inside the outline belongs to
the block. The chip times it through a Liberty model at each corner. This note gives what
the chip needs to place, supply, clock, reset, test and time it, with the figures of the
routed and filled database of run ``final-5``.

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
timing model, FF      ``pie_fast.lib``               yes        0.77 V, 25 C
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
corner reads it. The views were built from ``final-5`` in run ``views-1``, and checked
against the block in run ``check-views-1`` (``make check-views``).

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
smaller figure. The difference is largest for input hold at FF, where the tap descriptors
keep 4.7 ps under the block's constraints and the models read 31.4 ps (``check-views-1``).

The writer builds an output's table from its driver's delay over the load alone, so the
tables left out the wire inside the block, and read up to 35 ps over flat timing at SS in
``views-1``. ``flow/views.tcl`` moves each table to the flat arrival at 10 fF plus the pin's
own capacitance, which the timer adds to the chip's load. At other loads the tables follow
the driver's slope. An output has a single table, the late arrival, which the timer also
reads for hold. The early arrival lies up to 31.4 ps before it at SS, 22.3 ps at TT and
17.9 ps at FF (``check-views-1``), so output hold at the chip reads optimistic by that much.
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

From run ``check-clocks-7`` (check_clocks.log).

========  ======  =====  =========  ========  =========  ========  =========
Clock     Corner  Sinks  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
========  ======  =====  =========  ========  =========  ========  =========
core_clk  SS      25465  18         384.2     436.8      463.1     78.9
core_clk  FF      25465  18         277.2     303.8      331.4     54.2
mgmt_clk  SS      84     0          425.8     428.6      431.8     6.0
mgmt_clk  FF      84     0          259.0     261.8      264.7     5.6
tap0_clk  SS      508    2          262.5     280.2      287.3     24.8
tap0_clk  FF      508    2          165.7     175.4      180.8     15.1
tap1_clk  SS      508    2          258.3     279.4      283.2     25.0
tap1_clk  FF      508    2          162.1     175.1      178.9     16.8
tap2_clk  SS      508    2          246.5     272.4      282.2     35.7
tap2_clk  FF      508    2          159.1     171.3      180.2     21.0
tap3_clk  SS      508    2          257.3     267.1      282.7     25.4
tap3_clk  FF      508    2          163.6     172.9      181.3     17.6
========  ======  =====  =========  ========  =========  ========  =========

.. end clocks

The SRAM clock pins are included above: the ten bank SRAMs and the read clocks of the eight
register files on the core tree, and each tap's two write clocks on its own tree. Each has
a buffer of its own beside the leaf buffer of its slice (``eco-3``), so its arrival follows
the slice's registers.

.. generated sram-clocks

From run ``check-clocks-7`` (check_clocks.log).

========  ======  =========  ========  =========  ========  ===========
Clock     Corner  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
========  ======  =========  ========  =========  ========  ===========
core_clk  SS      18         422.0     436.7      453.1     31.1
core_clk  FF      18         292.6     307.1      322.0     29.4
tap0_clk  SS      2          278.1     278.2      278.4     0.3
tap0_clk  FF      2          179.8     180.0      180.1     0.3
tap1_clk  SS      2          264.6     266.2      267.8     3.2
tap1_clk  FF      2          166.6     168.4      170.2     3.6
tap2_clk  SS      2          254.0     259.0      263.9     9.9
tap2_clk  FF      2          164.9     170.3      175.7     10.8
tap3_clk  SS      2          266.7     267.2      267.7     1.0
tap3_clk  FF      2          170.6     171.2      171.9     1.3
========  ======  =========  ========  =========  ========  ===========

.. end sram-clocks

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, because the
neighbours balance their trees with ours. At the chip, an input with budget B therefore
arrives at most M + B after the clock edge at the block's pin, where M is the mean clock
arrival in the table, and no earlier than M. An output with budget B changes no earlier
than M and settles no later than M + T - B, where T is the period. For example, ``rec_tready`` at SS may arrive up to
355 ps after the mean core arrival of 394.8 ps, that is 750 ps after the edge at
``core_clk`` (``check-views-1``).

The table gives the worst slack of each group. "Setup" and "Hold" are flat timing under the
block's constraints (derates and uncertainty, without the port driver), and "Model" is the
same budget as the models read it, before the chip's uncertainty.

.. generated ports

From run ``check-views-1`` (check_views.rpt).

======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ==================  ================  ===============
Corner  Ports        Clock     Budget max / min (ps)  Mean clock (ps)  Setup left (ps)  at                  Hold left (ps)  at                  Model setup (ps)  Model hold (ps)
======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ==================  ================  ===============
SS      1 input      core_clk  355 / 0                394.8            53.4             ``rec_tready``      114.6           ``rec_tready``      138.0             172.6
TT      1 input      core_clk  355 / 0                317.9            145.5            ``rec_tready``      81.9            ``rec_tready``      218.5             128.9
FF      1 input      core_clk  355 / 0                277.8            180.1            ``rec_tready``      62.5            ``rec_tready``      247.7             104.0
SS      273 outputs  core_clk  445 / 0                394.8            106.3            ``rec_tvalid``      92.3            ``rec_tdata[9]``    148.0             124.7
TT      273 outputs  core_clk  445 / 0                317.9            173.4            ``rec_tvalid``      67.4            ``rec_tdata[9]``    212.0             92.9
FF      273 outputs  core_clk  445 / 0                277.8            219.7            ``rec_tvalid``      48.2            ``rec_tdata[9]``    256.0             69.8
SS      46 inputs    mgmt_clk  4000 / 0               394.3            5281.1           ``reg_req``         38.2            ``reg_wdata[7]``    5637.0            90.7
TT      46 inputs    mgmt_clk  4000 / 0               296.9            5411.2           ``reg_req``         16.3            ``reg_wdata[7]``    5752.2            57.9
FF      46 inputs    mgmt_clk  4000 / 0               242.9            5475.9           ``reg_req``         5.8             ``reg_wdata[7]``    5809.2            41.0
SS      33 outputs   mgmt_clk  4000 / 0               394.3            5544.3           ``reg_rdata[28]``   92.7            ``reg_rdata[12]``   5851.7            124.6
TT      33 outputs   mgmt_clk  4000 / 0               296.9            5592.3           ``reg_rdata[28]``   65.5            ``reg_rdata[0]``    5897.4            89.2
FF      33 outputs   mgmt_clk  4000 / 0               242.9            5621.4           ``reg_rdata[28]``   47.3            ``reg_rdata[0]``    5925.1            66.5
SS      113 inputs   tap0_clk  680 / 0                256.1            606.7            ``tap0_desc[107]``  32.2            ``tap0_desc[125]``  683.2             70.6
TT      113 inputs   tap0_clk  680 / 0                195.1            661.7            ``tap0_desc[63]``   15.9            ``tap0_desc[104]``  730.1             46.8
FF      113 inputs   tap0_clk  680 / 0                161.8            687.9            ``tap0_desc[63]``   4.7             ``tap0_desc[104]``  752.0             31.4
SS      113 inputs   tap1_clk  680 / 0                253.1            595.3            ``tap1_desc[66]``   36.5            ``tap1_desc[51]``   672.0             74.5
TT      113 inputs   tap1_clk  680 / 0                193.2            652.1            ``tap1_desc[66]``   19.4            ``tap1_desc[53]``   720.7             49.9
FF      113 inputs   tap1_clk  680 / 0                160.6            680.4            ``tap1_desc[66]``   8.4             ``tap1_desc[53]``   744.8             34.8
SS      113 inputs   tap2_clk  680 / 0                245.6            595.5            ``tap2_desc[62]``   33.4            ``tap2_desc[127]``  671.6             70.9
TT      113 inputs   tap2_clk  680 / 0                187.8            651.2            ``tap2_desc[9]``    17.0            ``tap2_desc[127]``  719.3             47.2
FF      113 inputs   tap2_clk  680 / 0                156.6            678.7            ``tap2_desc[9]``    5.6             ``tap2_desc[127]``  742.6             31.9
SS      113 inputs   tap3_clk  680 / 0                242.3            601.0            ``tap3_desc[123]``  36.7            ``tap3_desc[37]``   676.5             73.1
TT      113 inputs   tap3_clk  680 / 0                187.8            656.3            ``tap3_desc[123]``  16.7            ``tap3_desc[122]``  724.4             47.1
FF      113 inputs   tap3_clk  680 / 0                158.6            682.7            ``tap3_desc[28]``   5.1             ``tap3_desc[122]``  746.6             31.9
======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ==================  ================  ===============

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

From run ``check-gray-5`` (check_gray.log).

======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
Corner  Tap  Bus            Spread (ps)  Bit delay min (ps)  Bit delay max (ps)  Period (ps)  Left (ps)  Result
======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
SS      0    write pointer  33.3         84.6                111.6               1505         1393.4     ok
SS      0    read pointer   43.5         89.8                124.3               888          763.7      ok
SS      0    drop count     29.1         77.6                106.1               1505         1398.9     ok
SS      0    time of day    116.6        162.9               278.2               888          609.8      ok
SS      1    write pointer  28.4         84.8                110.7               1505         1394.3     ok
SS      1    read pointer   37.3         86.6                123.6               888          764.4      ok
SS      1    drop count     31.2         76.9                108.7               1505         1396.3     ok
SS      1    time of day    120.1        159.5               278.2               888          609.8      ok
SS      2    write pointer  20.9         87.7                111.1               1505         1393.9     ok
SS      2    read pointer   33.1         91.7                124.2               888          763.8      ok
SS      2    drop count     53.9         75.9                114.4               1505         1390.6     ok
SS      2    time of day    86.9         137.8               229.3               888          658.7      ok
SS      3    write pointer  28.5         88.2                115.5               1505         1389.5     ok
SS      3    read pointer   38.9         86.2                125.1               888          762.9      ok
SS      3    drop count     47.0         79.0                125.9               1505         1379.1     ok
SS      3    time of day    97.3         84.8                185.6               888          702.4      ok
FF      0    write pointer  21.0         43.9                59.7                1505         1445.3     ok
FF      0    read pointer   24.6         46.4                66.0                888          822.0      ok
FF      0    drop count     16.7         39.7                55.8                1505         1449.2     ok
FF      0    time of day    63.0         93.3                151.1               888          736.9      ok
FF      1    write pointer  16.7         43.9                58.9                1505         1446.1     ok
FF      1    read pointer   21.4         44.8                65.8                888          822.2      ok
FF      1    drop count     17.7         39.6                57.2                1505         1447.8     ok
FF      1    time of day    66.3         90.1                151.3               888          736.7      ok
FF      2    write pointer  12.4         45.3                59.3                1505         1445.7     ok
FF      2    read pointer   19.1         47.3                65.9                888          822.1      ok
FF      2    drop count     27.9         38.9                57.2                1505         1447.8     ok
FF      2    time of day    48.6         70.1                119.0               888          769.0      ok
FF      3    write pointer  18.1         45.9                61.5                1505         1443.5     ok
FF      3    read pointer   21.3         44.6                65.9                888          822.1      ok
FF      3    drop count     22.9         40.9                63.7                1505         1441.3     ok
FF      3    time of day    43.0         43.3                85.6                888          802.4      ok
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

From run ``cts-8`` (scan_chains.txt).

=====  ===============  ================  ========  =====  =======  ====================
Chain  In               Out               Domain    Flops  Inverts  Load at 200 MHz (us)
=====  ===============  ================  ========  =====  =======  ====================
0      ``scan_in[0]``   ``scan_out[0]``   core_clk  2313   yes      11.56
1      ``scan_in[1]``   ``scan_out[1]``   core_clk  2313   yes      11.56
2      ``scan_in[2]``   ``scan_out[2]``   core_clk  2314   no       11.57
3      ``scan_in[3]``   ``scan_out[3]``   core_clk  2313   yes      11.56
4      ``scan_in[4]``   ``scan_out[4]``   core_clk  2313   yes      11.56
5      ``scan_in[5]``   ``scan_out[5]``   core_clk  2314   no       11.57
6      ``scan_in[6]``   ``scan_out[6]``   core_clk  2313   yes      11.56
7      ``scan_in[7]``   ``scan_out[7]``   core_clk  2313   yes      11.56
8      ``scan_in[8]``   ``scan_out[8]``   core_clk  2314   no       11.57
9      ``scan_in[9]``   ``scan_out[9]``   core_clk  2313   yes      11.56
10     ``scan_in[10]``  ``scan_out[10]``  core_clk  2314   no       11.57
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

The block drew 184.84 mW at TT on the bench's workload in sign-off's power check (run
``signoff-1``, on ``route-4``). Sign-off has not measured the power of ``final-5`` yet (see
Known limits). The ten bank SRAMs are counted at 6 mW each and the eight register files at
2 mW each, as the locked limits set them.

The static drop was 2.66% of 0.7 V on VDD and 2.10% on VSS, against 3% (run ``ir-route-5``,
on ``final-5``). It rests on this feed model, which the chip must match.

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

From run ``views-1`` (pie.lef).

Block 282.312 x 218.160 um; signal pins by edge: north 2, west 524, south 114, east 290. The position is the pin centre along its edge, from the south-west corner.

=====  ====================  ====  =====  =========  =======
Edge   Port                  Pins  Layer  From (um)  To (um)
=====  ====================  ====  =====  =========  =======
north  ``core_clk``          1     M5     108.012    108.012
north  ``core_rst_n``        1     M5     110.028    110.028
west   ``tap3_desc[127:0]``  128   M4     3.180      54.636
west   ``tap3_rst_n``        1     M4     28.476     28.476
west   ``tap3_desc_valid``   1     M4     28.908     28.908
west   ``tap3_clk``          1     M4     29.292     29.292
west   ``tap2_desc[127:0]``  128   M4     56.604     108.060
west   ``tap2_rst_n``        1     M4     81.948     81.948
west   ``tap2_desc_valid``   1     M4     82.332     82.332
west   ``tap2_clk``          1     M4     82.764     82.764
west   ``tap1_desc[127:0]``  128   M4     110.076    161.532
west   ``tap1_rst_n``        1     M4     135.420    135.420
west   ``tap1_desc_valid``   1     M4     135.804    135.804
west   ``tap1_clk``          1     M4     136.188    136.188
west   ``tap0_desc[127:0]``  128   M4     163.548    215.004
west   ``tap0_rst_n``        1     M4     188.892    188.892
west   ``tap0_desc_valid``   1     M4     189.276    189.276
west   ``tap0_clk``          1     M4     189.660    189.660
south  ``mgmt_clk``          1     M5     95.580     95.580
south  ``mgmt_rst_n``        1     M5     95.820     95.820
south  ``reg_ack``           1     M5     96.060     96.060
south  ``reg_req``           1     M5     96.300     96.300
south  ``reg_we``            1     M5     96.540     96.540
south  ``scan_en``           1     M5     96.780     96.780
south  ``reg_addr[11:0]``    12    M5     97.020     99.612
south  ``reg_rdata[31:0]``   32    M5     99.852     107.244
south  ``reg_wdata[31:0]``   32    M5     107.484    114.828
south  ``scan_in[15:0]``     16    M5     115.068    118.620
south  ``scan_out[15:0]``    16    M5     118.860    122.460
east   ``rec_tkeep[31:0]``   32    M4     3.180      25.884
east   ``rec_tdata[255:0]``  256   M4     26.604     213.516
east   ``rec_tvalid``        1     M4     214.284    214.284
east   ``rec_tready``        1     M4     215.004    215.004
=====  ====================  ====  =====  =========  =======

.. end pins

Supply
------

The supply pins are the block's M9 and M8 straps. The chip joins its M9 grid and bumps to
the M9 straps, which run north-south over the whole block. The M8 straps run east-west
under them and are joined to them inside the block.

.. generated supply

From run ``views-1`` (pie.lef).

===  =====  ===========  ======  ==========  ==========  =============  ============
Net  Layer  Runs         Straps  Width (um)  Pitch (um)  First at (um)  Last at (um)
===  =====  ===========  ======  ==========  ==========  =============  ============
VDD  M9     north-south  46      1.6         6           5.86           275.86
VDD  M8     east-west    35      1.6         6           5.86           209.86
VSS  M9     north-south  47      1.6         6           2.86           278.86
VSS  M8     east-west    36      1.6         6           2.86           212.86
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

The block is not signed off. Each item below is a row of the sign-off's pending list, with
its key in parentheses, followed by the limits of the views themselves.

* Setup in mode ``func`` at SS misses by 45.5 ps, with a total of -1.633 ns over 112
  endpoints, in sign-off's own run (``signoff-2``). Most of it is the 5% derate on the
  seven-buffer balance chains of the core tree. On ``final-5`` the flow's extraction reads
  -48.6 ps and -1.180 ns (``pie:slack:setup/func/SS``).
* Hold in mode ``func`` missed by 5.7 ps at SS, 6.3 ps at TT and 20.5 ps at FF in
  ``signoff-2``. On ``final-5`` the flow's extraction reads +6.4 ps at SS and -7.6 ps at FF,
  at a bank 8 SRAM write data pin (``pie:slack:hold/func/*``).
* Hold in scan shift missed by up to 96.1 ps at SS from ``scan_in[4]`` into bank 6 in
  ``signoff-2``. Its cause, a clock gate 8.6 um from its root buffer, is fixed, and shift
  hold was repaired to +20.0 ps at SS and +19.1 ps at FF at placement (``scan-hold-2``).
  Sign-off has not read it again (``pie:slack:hold/scan/*``).
* Output hold in scan shift missed by 4.2 ps at TT and 14.8 ps at FF at ``scan_out[13]`` in
  ``signoff-2``, before the same repair (``pie:slack:output_hold/scan/*``).
* Sign-off found no parasitics on the nets of the 520 input port buffers in ``signoff-2``,
  whose names kept the ports' brackets. The names are fixed since ``route-6``, and the
  flow's own reader matches every net of ``final-5`` (``pie:parasitics:*``).
* The power run stopped on the same naming fault in ``signoff-2``. The last power figure is
  184.84 mW at TT from ``signoff-1`` (``pie:power:run``).
* The IR run stopped on the same fault in ``signoff-2``. The project's own IR check reads
  2.66% on VDD and 2.10% on VSS on ``final-5`` (``ir-route-5``) (``pie:ir:run``).
* Sixteen pins at SS exceed the 320 ps slew limit on ``final-5``, the worst at 339.5 ps, on
  the A2 pins of one group of cells. ``signoff-2`` counted 41 at SS, 12 at TT and 19 at FF
  (``pie:electrical:slew/*``).
* The clock-pin slew at TT was 111.6 ps against 60 ps on 97 of 27,555 pins in ``signoff-2``,
  caused by the SRAM clock pins on the register leaves. Each SRAM clock pin now has its own
  buffer (``eco-3``), which sign-off has not read yet (``pie:clocks:slew/*``).
* The core tree's insertion is 463.1 ps at SS against 350 ps on ``final-5``
  (``check-clocks-6``). A trial of the tree stage brought the balance target from 441.1 to
  414.4 ps (``tree-gates-1``), not yet routed (``clock_insertion``).
* The block has 97,569 synthesized cells against the 50,000 planned, with ten banks and
  12-entry queues (``signoff-2``) (``cell_count``).

The views add these limits.

* The timing models leave out derates and uncertainty, and an output's clock-to-output is
  the late arrival at hold too (see What the timing models contain, and ``check-views-1``).
* The models cover mode ``func`` only. Scan shift at the chip is timed flat or with
  ``pie_scan.sdc``.
* One SPEF serves every corner, since the platform's extraction rules hold one corner.
* The SRAMs have typical views only, read at every corner, so every timing figure and the
  SRAM power are estimates.
