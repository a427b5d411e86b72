Path inference engine integration
=================================

The path inference engine is delivered as one hard block, ``pie``, of 282.312 x 218.160 um
in ASAP7. Its signal pins sit on M4 and M5 at the four edges, its supply comes in on M8 and
M9 straps over the whole block, and everything from M1 to M7 inside the outline belongs to
the block. The chip times it through a Liberty model at each corner. This note gives what
the chip needs to place, supply, clock, reset, test and time it, with the figures of the
routed and filled database of run ``final-9``, the twelfth pass: the release build's
route with the ECO ``eco-11`` (see Known limits).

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
corner reads it. The views were built from ``final-9`` in run ``views-7``, and checked
against the block in run ``check-views-5`` (``make check-views``).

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
keep 3.6 ps under the block's constraints without the port driver (tap 3,
``tap3_desc[60]``) and the models read 30.4 ps (``check-views-5``); with the port driver,
sign-off reads no hold miss at all (``signoff-7``).

The writer builds an output's table from its driver's delay over the load alone, so the
tables left out the wire inside the block, and read up to 35 ps over flat timing at SS in
``views-1``. ``flow/views.tcl`` moves each table to the flat arrival at 10 fF plus the pin's
own capacitance, which the timer adds to the chip's load. At other loads the tables follow
the driver's slope. An output has a single table, the late arrival, which the timer also
reads for hold. The early arrival lies up to 30.8 ps before it at SS, 23.3 ps at TT and
19.0 ps at FF (``check-views-5``), so output hold at the chip reads optimistic by that much.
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

From run ``check-clocks-12`` (check_clocks.log).

========  ======  =====  =========  ========  =========  ========  =========
Clock     Corner  Sinks  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
========  ======  =====  =========  ========  =========  ========  =========
core_clk  SS      25465  18         310.0     333.5      358.8     48.8
core_clk  FF      25465  18         216.1     238.2      270.5     54.4
mgmt_clk  SS      84     0          428.2     431.4      436.6     8.4
mgmt_clk  FF      84     0          261.7     264.7      269.8     8.2
tap0_clk  SS      508    2          259.2     276.9      288.3     29.1
tap0_clk  FF      508    2          163.8     175.7      189.9     26.1
tap1_clk  SS      508    2          263.1     275.1      287.7     24.6
tap1_clk  FF      508    2          166.7     180.1      194.3     27.6
tap2_clk  SS      508    2          271.9     282.7      293.7     21.8
tap2_clk  FF      508    2          174.6     182.3      199.3     24.7
tap3_clk  SS      508    2          261.3     272.8      287.7     26.4
tap3_clk  FF      508    2          164.5     176.8      187.4     22.9
========  ======  =====  =========  ========  =========  ========  =========

.. end clocks

The SRAM clock pins are included above: the ten bank SRAMs and the read clocks of the eight
register files on the core tree, and each tap's two write clocks on its own tree. Each has
a leaf buffer of its own beside the leaf buffer of its slice, placed in the clock tree
stage (``flow/cts.tcl``), so its arrival follows the slice's registers.

.. generated sram-clocks

From run ``check-clocks-12`` (check_clocks.log).

========  ======  =========  ========  =========  ========  ===========
Clock     Corner  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
========  ======  =========  ========  =========  ========  ===========
core_clk  SS      18         310.7     330.6      343.9     33.2
core_clk  FF      18         224.0     238.9      262.6     38.6
tap0_clk  SS      2          280.8     284.6      288.3     7.5
tap0_clk  FF      2          181.6     185.8      189.9     8.3
tap1_clk  SS      2          275.7     276.5      277.2     1.5
tap1_clk  FF      2          176.2     177.1      177.9     1.7
tap2_clk  SS      2          281.8     286.6      291.4     9.6
tap2_clk  FF      2          183.9     188.2      192.4     8.5
tap3_clk  SS      2          279.2     283.4      287.7     8.5
tap3_clk  FF      2          178.5     182.9      187.4     8.9
========  ======  =========  ========  =========  ========  ===========

.. end sram-clocks

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, because the
neighbours balance their trees with ours. At the chip, an input with budget B therefore
arrives at most M + B after the clock edge at the block's pin, where M is the mean clock
arrival in the table, and no earlier than M. An output with budget B changes no earlier
than M and settles no later than M + T - B, where T is the period. For example, ``rec_tready`` at SS may arrive up to
355 ps after the mean core arrival of 297.5 ps, that is 652 ps after the edge at
``core_clk`` (``check-views-5``).

The table gives the worst slack of each group. "Setup" and "Hold" are flat timing under the
block's constraints (derates and uncertainty, without the port driver), and "Model" is the
same budget as the models read it, before the chip's uncertainty.

.. generated ports

From run ``check-views-5`` (check_views.rpt).

======  ===========  ========  =====================  ===============  ===============  =================  ==============  ===================  ================  ===============
Corner  Ports        Clock     Budget max / min (ps)  Mean clock (ps)  Setup left (ps)  at                 Hold left (ps)  at                   Model setup (ps)  Model hold (ps)
======  ===========  ========  =====================  ===============  ===============  =================  ==============  ===================  ================  ===============
SS      1 input      core_clk  355 / 0                297.5            61.4             ``rec_tready``     105.1           ``rec_tready``       135.6             152.1
TT      1 input      core_clk  355 / 0                243.0            141.6            ``rec_tready``     96.0            ``rec_tready``       207.8             136.7
FF      1 input      core_clk  355 / 0                215.4            193.7            ``rec_tready``     77.3            ``rec_tready``       255.2             113.7
SS      273 outputs  core_clk  445 / 0                297.5            137.1            ``rec_tvalid``     94.6            ``rec_tdata[149]``   177.4             129.9
TT      273 outputs  core_clk  445 / 0                243.0            231.5            ``rec_tvalid``     48.7            ``rec_tdata[23]``    267.2             74.5
FF      273 outputs  core_clk  445 / 0                215.4            274.8            ``rec_tvalid``     29.5            ``rec_tdata[23]``    308.5             51.4
SS      46 inputs    mgmt_clk  4000 / 0               397.9            5217.1           ``reg_req``        116.1           ``reg_wdata[6]``     5576.4            172.5
TT      46 inputs    mgmt_clk  4000 / 0               300.0            5354.5           ``reg_req``        79.8            ``reg_wdata[6]``     5698.5            124.5
FF      46 inputs    mgmt_clk  4000 / 0               246.1            5425.8           ``reg_req``        53.7            ``reg_wdata[6]``     5761.5            91.3
SS      33 outputs   mgmt_clk  4000 / 0               397.9            5516.7           ``reg_rdata[27]``  94.0            ``reg_rdata[9]``     5825.4            124.4
TT      33 outputs   mgmt_clk  4000 / 0               300.0            5574.3           ``reg_rdata[27]``  63.8            ``reg_rdata[9]``     5880.2            86.8
FF      33 outputs   mgmt_clk  4000 / 0               246.1            5607.8           ``reg_rdata[27]``  45.9            ``reg_rdata[9]``     5912.2            64.6
SS      113 inputs   tap0_clk  680 / 0                253.2            602.0            ``tap0_desc[79]``  41.9            ``tap0_desc[49]``    677.4             80.5
TT      113 inputs   tap0_clk  680 / 0                194.0            657.8            ``tap0_desc[55]``  22.7            ``tap0_desc[103]``   726.3             52.9
FF      113 inputs   tap0_clk  680 / 0                162.0            685.7            ``tap0_desc[55]``  7.8             ``tap0_desc[103]``   749.9             34.1
SS      113 inputs   tap1_clk  680 / 0                246.9            570.3            ``tap1_desc[56]``  38.2            ``tap1_desc[114]``   648.2             75.2
TT      113 inputs   tap1_clk  680 / 0                192.7            637.2            ``tap1_desc[56]``  22.2            ``tap1_desc_valid``  707.1             52.7
FF      113 inputs   tap1_clk  680 / 0                163.8            671.4            ``tap1_desc[56]``  9.3             ``tap1_desc_valid``  737.3             36.1
SS      113 inputs   tap2_clk  680 / 0                253.2            542.1            ``tap2_desc[26]``  38.1            ``tap2_desc[1]``     621.7             76.1
TT      113 inputs   tap2_clk  680 / 0                196.2            621.7            ``tap2_desc[26]``  22.7            ``tap2_desc[1]``     692.7             53.4
FF      113 inputs   tap2_clk  680 / 0                165.6            663.4            ``tap2_desc[26]``  8.8             ``tap2_desc[79]``    730.0             35.2
SS      113 inputs   tap3_clk  680 / 0                246.4            600.3            ``tap3_desc[6]``   35.2            ``tap3_desc[121]``   676.3             72.4
TT      113 inputs   tap3_clk  680 / 0                191.0            658.5            ``tap3_desc[60]``  17.6            ``tap3_desc[121]``   726.2             47.7
FF      113 inputs   tap3_clk  680 / 0                161.5            686.2            ``tap3_desc[60]``  3.6             ``tap3_desc[5]``     750.0             30.4
======  ===========  ========  =====================  ===============  ===============  =================  ==============  ===================  ================  ===============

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

From run ``check-gray-9`` (check_gray.log).

======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
Corner  Tap  Bus            Spread (ps)  Bit delay min (ps)  Bit delay max (ps)  Period (ps)  Left (ps)  Result
======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
SS      0    write pointer  29.5         85.6                109.8               1505         1395.2     ok
SS      0    read pointer   35.7         88.0                123.5               888          764.5      ok
SS      0    drop count     30.2         76.2                105.5               1505         1399.5     ok
SS      0    time of day    191.6        140.6               323.5               888          564.5      ok
SS      1    write pointer  27.0         85.1                109.5               1505         1395.5     ok
SS      1    read pointer   40.7         87.1                128.0               888          760.0      ok
SS      1    drop count     39.8         75.7                108.4               1505         1396.6     ok
SS      1    time of day    191.7        140.4               323.4               888          564.6      ok
SS      2    write pointer  34.1         86.5                118.7               1505         1386.3     ok
SS      2    read pointer   30.7         94.7                126.6               888          761.4      ok
SS      2    drop count     42.2         73.5                115.0               1505         1390.0     ok
SS      2    time of day    172.5        88.7                256.7               888          631.3      ok
SS      3    write pointer  28.4         85.7                113.1               1505         1391.9     ok
SS      3    read pointer   43.4         85.0                127.3               888          760.7      ok
SS      3    drop count     36.8         75.6                104.1               1505         1400.9     ok
SS      3    time of day    164.3        88.7                248.4               888          639.6      ok
FF      0    write pointer  17.8         44.5                58.4                1505         1446.6     ok
FF      0    read pointer   20.2         45.5                65.5                888          822.5      ok
FF      0    drop count     17.3         38.9                55.5                1505         1449.5     ok
FF      0    time of day    97.3         76.5                169.7               888          718.3      ok
FF      1    write pointer  17.3         44.1                58.6                1505         1446.4     ok
FF      1    read pointer   22.5         45.0                67.7                888          820.3      ok
FF      1    drop count     25.0         39.0                55.6                1505         1449.4     ok
FF      1    time of day    97.4         76.3                169.6               888          718.4      ok
FF      2    write pointer  19.2         44.6                62.5                1505         1442.5     ok
FF      2    read pointer   16.2         49.1                67.0                888          821.0      ok
FF      2    drop count     22.8         37.7                60.1                1505         1444.9     ok
FF      2    time of day    69.7         45.5                112.2               888          775.8      ok
FF      3    write pointer  16.9         44.3                60.2                1505         1444.8     ok
FF      3    read pointer   24.5         43.9                67.2                888          820.8      ok
FF      3    drop count     26.6         39.0                55.1                1505         1449.9     ok
FF      3    time of day    61.6         45.4                106.9               888          781.1      ok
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

From run ``cts-15`` (scan_chains.txt).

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

The block drew 193.32 mW at TT on the bench's workload in sign-off's power check (run
``signoff-7``, on ``final-9``; 193.22 mW on ``final-7`` in ``signoff-5``). The ten bank SRAMs
are counted at 6 mW each and the eight register files at 2 mW each, as the locked limits
set them.

The static drop was 1.74% of 0.7 V on VDD and 1.67% on VSS, against 3% (run ``ir-route-9``,
on ``final-9``). Sign-off read 1.65% and 1.86% (``signoff-7``). Both rest on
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

From run ``views-7`` (pie.lef).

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

From run ``views-7`` (pie.lef).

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
its key in parentheses, from sign-off's run ``signoff-7`` on ``final-9``, followed by the
limits of the views themselves. Release 1.0 (``final-7``, routed without the ECO) had more
rows, with the figures that the README gives (``signoff-5``); hold now meets in both modes.

* Setup in mode ``func`` at SS misses by 15.0 ps, -39.1 ps in all over 5 endpoints, the
  enables of four bank 4 entry gate clones and one of bank 7
  (``pie:slack:setup/func/SS``).
* 27 pins at SS exceed the 320 ps slew limit, worst 385.3 ps, all on nets that the ECO
  split; none at TT or FF (``pie:electrical:slew/*``).
* The clock-pin slew at TT is 65.58 ps against 60 ps on 15 of 27,555 pins
  (``pie:clocks:slew/*``).
* The core tree's insertion is 358.8 ps at SS against 350 ps (``check-clocks-12``)
  (``clock_insertion``).

The views add these limits.

* The timing models leave out derates and uncertainty, and an output's clock-to-output is
  the late arrival at hold too (see What the timing models contain, and ``check-views-5``).
* The models cover mode ``func`` only. Scan shift at the chip is timed flat or with
  ``pie_scan.sdc``.
* One SPEF serves every corner, since the platform's extraction rules hold one corner.
* The SRAMs have typical views only, read at every corner, so every timing figure and the
  SRAM power are estimates.
