Path inference engine integration
=================================

The path inference engine is delivered as one hard block, ``pie``, of 282.312 x 218.160 um
in ASAP7. Its signal pins sit on M4 and M5 at the four edges, its supply comes in on M8 and
M9 straps over the whole block, and everything from M1 to M7 inside the outline belongs to
the block. The chip times it through a Liberty model at each corner. This note gives what
the chip needs to place, supply, clock, reset, test and time it, with the figures of the
routed and filled database of run ``final-7``, the release build of the tenth pass, routed
without the ECO (see Known limits).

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
corner reads it. The views were built from ``final-7`` in run ``views-5``, and checked
against the block in run ``check-views-3`` (``make check-views``).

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
miss by 5.6 ps under the block's constraints without the port driver (tap 3,
``tap3_desc[60]``) and the models read 20.8 ps (``check-views-3``); with the port driver,
sign-off reads tap 3 at +1.6 ps (``signoff-5``).

The writer builds an output's table from its driver's delay over the load alone, so the
tables left out the wire inside the block, and read up to 35 ps over flat timing at SS in
``views-1``. ``flow/views.tcl`` moves each table to the flat arrival at 10 fF plus the pin's
own capacitance, which the timer adds to the chip's load. At other loads the tables follow
the driver's slope. An output has a single table, the late arrival, which the timer also
reads for hold. The early arrival lies up to 30.5 ps before it at SS, 22.9 ps at TT and
18.7 ps at FF (``check-views-3``), so output hold at the chip reads optimistic by that much.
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

From run ``check-clocks-10`` (check_clocks.log).

========  ======  =====  =========  ========  =========  ========  =========
Clock     Corner  Sinks  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
========  ======  =====  =========  ========  =========  ========  =========
core_clk  SS      25465  18         310.4     333.1      356.8     46.5
core_clk  FF      25465  18         216.2     237.9      268.7     52.6
mgmt_clk  SS      84     0          428.5     431.7      437.8     9.3
mgmt_clk  FF      84     0          261.8     264.9      270.6     8.8
tap0_clk  SS      508    2          259.4     277.0      288.6     29.2
tap0_clk  FF      508    2          163.9     175.7      190.0     26.1
tap1_clk  SS      508    2          263.0     275.1      287.4     24.4
tap1_clk  FF      508    2          166.5     180.1      194.0     27.5
tap2_clk  SS      508    2          271.5     282.8      293.9     22.5
tap2_clk  FF      508    2          174.4     182.4      199.6     25.2
tap3_clk  SS      508    2          260.9     272.7      287.8     26.9
tap3_clk  FF      508    2          164.4     177.0      188.0     23.6
========  ======  =====  =========  ========  =========  ========  =========

.. end clocks

The SRAM clock pins are included above: the ten bank SRAMs and the read clocks of the eight
register files on the core tree, and each tap's two write clocks on its own tree. Each has
a leaf buffer of its own beside the leaf buffer of its slice, placed in the clock tree
stage (``flow/cts.tcl``), so its arrival follows the slice's registers.

.. generated sram-clocks

From run ``check-clocks-10`` (check_clocks.log).

========  ======  =========  ========  =========  ========  ===========
Clock     Corner  SRAM pins  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)
========  ======  =========  ========  =========  ========  ===========
core_clk  SS      18         311.6     330.2      343.2     31.6
core_clk  FF      18         224.2     238.6      262.1     37.9
tap0_clk  SS      2          281.1     284.8      288.6     7.5
tap0_clk  FF      2          181.7     185.9      190.0     8.3
tap1_clk  SS      2          276.3     276.8      277.4     1.1
tap1_clk  FF      2          176.7     177.4      178.0     1.3
tap2_clk  SS      2          282.8     286.6      290.4     7.6
tap2_clk  FF      2          184.8     188.1      191.4     6.6
tap3_clk  SS      2          280.2     284.0      287.8     7.6
tap3_clk  FF      2          180.0     184.0      188.0     8.0
========  ======  =========  ========  =========  ========  ===========

.. end sram-clocks

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, because the
neighbours balance their trees with ours. At the chip, an input with budget B therefore
arrives at most M + B after the clock edge at the block's pin, where M is the mean clock
arrival in the table, and no earlier than M. An output with budget B changes no earlier
than M and settles no later than M + T - B, where T is the period. For example, ``rec_tready`` at SS may arrive up to
355 ps after the mean core arrival of 297.1 ps, that is 652 ps after the edge at
``core_clk`` (``check-views-3``).

The table gives the worst slack of each group. "Setup" and "Hold" are flat timing under the
block's constraints (derates and uncertainty, without the port driver), and "Model" is the
same budget as the models read it, before the chip's uncertainty.

.. generated ports

From run ``check-views-3`` (check_views.rpt).

======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ==================  ================  ===============
Corner  Ports        Clock     Budget max / min (ps)  Mean clock (ps)  Setup left (ps)  at                  Hold left (ps)  at                  Model setup (ps)  Model hold (ps)
======  ===========  ========  =====================  ===============  ===============  ==================  ==============  ==================  ================  ===============
SS      1 input      core_clk  355 / 0                297.1            63.0             ``rec_tready``      104.9           ``rec_tready``      137.1             151.9
TT      1 input      core_clk  355 / 0                242.7            145.8            ``rec_tready``      94.1            ``rec_tready``      211.9             134.8
FF      1 input      core_clk  355 / 0                215.1            198.0            ``rec_tready``      76.4            ``rec_tready``      259.4             113.3
SS      273 outputs  core_clk  445 / 0                297.1            139.6            ``rec_tvalid``      94.8            ``rec_tdata[149]``  179.8             129.1
TT      273 outputs  core_clk  445 / 0                242.7            231.5            ``rec_tvalid``      49.8            ``rec_tdata[23]``   267.3             75.5
FF      273 outputs  core_clk  445 / 0                215.1            275.2            ``rec_tvalid``      30.4            ``rec_tdata[23]``   308.9             52.2
SS      46 inputs    mgmt_clk  4000 / 0               398.1            5216.7           ``reg_req``         114.5           ``reg_wdata[6]``    5576.0            171.0
TT      46 inputs    mgmt_clk  4000 / 0               300.2            5355.0           ``reg_req``         78.7            ``reg_wdata[6]``    5699.0            123.4
FF      46 inputs    mgmt_clk  4000 / 0               246.2            5426.7           ``reg_req``         52.8            ``reg_wdata[6]``    5762.3            90.3
SS      33 outputs   mgmt_clk  4000 / 0               398.1            5515.7           ``reg_rdata[27]``   94.0            ``reg_rdata[20]``   5824.5            124.5
TT      33 outputs   mgmt_clk  4000 / 0               300.2            5573.4           ``reg_rdata[27]``   64.1            ``reg_rdata[20]``   5879.4            87.2
FF      33 outputs   mgmt_clk  4000 / 0               246.2            5606.9           ``reg_rdata[27]``   46.3            ``reg_rdata[9]``    5911.3            65.0
SS      113 inputs   tap0_clk  680 / 0                253.2            602.1            ``tap0_desc[79]``   41.1            ``tap0_desc[98]``   677.5             78.4
TT      113 inputs   tap0_clk  680 / 0                194.0            657.7            ``tap0_desc[55]``   21.3            ``tap0_desc[98]``   726.2             51.5
FF      113 inputs   tap0_clk  680 / 0                162.0            685.7            ``tap0_desc[55]``   6.7             ``tap0_desc[98]``   749.9             33.0
SS      113 inputs   tap1_clk  680 / 0                246.8            569.5            ``tap1_desc[56]``   36.3            ``tap1_desc[127]``  647.4             73.6
TT      113 inputs   tap1_clk  680 / 0                192.6            636.5            ``tap1_desc[56]``   19.8            ``tap1_desc[127]``  706.4             50.2
FF      113 inputs   tap1_clk  680 / 0                163.7            670.8            ``tap1_desc[56]``   7.2             ``tap1_desc[127]``  736.7             33.9
SS      113 inputs   tap2_clk  680 / 0                253.3            542.3            ``tap2_desc[26]``   38.0            ``tap2_desc[1]``    622.0             76.0
TT      113 inputs   tap2_clk  680 / 0                196.3            622.1            ``tap2_desc[26]``   22.7            ``tap2_desc[1]``    693.1             53.4
FF      113 inputs   tap2_clk  680 / 0                165.6            663.8            ``tap2_desc[26]``   9.5             ``tap2_desc[96]``   730.4             36.0
SS      113 inputs   tap3_clk  680 / 0                246.2            601.2            ``tap3_desc[125]``  23.5            ``tap3_desc[45]``   676.7             60.5
TT      113 inputs   tap3_clk  680 / 0                191.0            657.8            ``tap3_desc[125]``  7.1             ``tap3_desc[45]``   725.7             37.3
FF      113 inputs   tap3_clk  680 / 0                161.5            686.1            ``tap3_desc[60]``   -5.6            ``tap3_desc[45]``   749.9             20.8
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

From run ``check-gray-7`` (check_gray.log).

======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
Corner  Tap  Bus            Spread (ps)  Bit delay min (ps)  Bit delay max (ps)  Period (ps)  Left (ps)  Result
======  ===  =============  ===========  ==================  ==================  ===========  =========  ======
SS      0    write pointer  30.6         85.5                110.4               1505         1394.6     ok
SS      0    read pointer   35.8         87.9                123.7               888          764.3      ok
SS      0    drop count     30.7         76.1                106.1               1505         1398.9     ok
SS      0    time of day    169.3        140.3               307.6               888          580.4      ok
SS      1    write pointer  27.0         85.1                109.5               1505         1395.5     ok
SS      1    read pointer   40.9         87.2                128.3               888          759.7      ok
SS      1    drop count     37.0         75.7                105.7               1505         1399.3     ok
SS      1    time of day    169.4        140.0               307.4               888          580.6      ok
SS      2    write pointer  33.5         86.9                118.1               1505         1386.9     ok
SS      2    read pointer   31.4         94.5                126.9               888          761.1      ok
SS      2    drop count     41.1         73.5                113.9               1505         1391.1     ok
SS      2    time of day    139.1        88.6                230.5               888          657.5      ok
SS      3    write pointer  28.8         85.7                113.3               1505         1391.7     ok
SS      3    read pointer   42.9         85.0                126.8               888          761.2      ok
SS      3    drop count     36.6         75.6                103.6               1505         1401.4     ok
SS      3    time of day    131.4        88.6                222.7               888          665.3      ok
FF      0    write pointer  18.4         44.5                58.7                1505         1446.3     ok
FF      0    read pointer   20.2         45.4                65.6                888          822.4      ok
FF      0    drop count     17.6         38.9                55.8                1505         1449.2     ok
FF      0    time of day    83.5         76.2                158.2               888          729.8      ok
FF      1    write pointer  17.3         44.1                58.6                1505         1446.4     ok
FF      1    read pointer   22.6         45.1                67.9                888          820.1      ok
FF      1    drop count     24.7         39.0                55.5                1505         1449.5     ok
FF      1    time of day    83.6         76.0                158.1               888          729.9      ok
FF      2    write pointer  19.0         44.9                62.3                1505         1442.7     ok
FF      2    read pointer   17.2         48.9                67.1                888          820.9      ok
FF      2    drop count     22.3         37.7                59.6                1505         1445.4     ok
FF      2    time of day    67.6         45.5                112.4               888          775.6      ok
FF      3    write pointer  17.1         44.3                60.3                1505         1444.7     ok
FF      3    read pointer   24.3         43.9                66.9                888          821.1      ok
FF      3    drop count     26.8         39.0                54.9                1505         1450.1     ok
FF      3    time of day    59.4         45.4                104.2               888          783.8      ok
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

The block drew 193.22 mW at TT on the bench's workload in sign-off's power check (run
``signoff-5``, on ``final-7``; 190.69 mW on ``final-6`` in ``signoff-4``). The ten bank SRAMs
are counted at 6 mW each and the eight register files at 2 mW each, as the locked limits
set them.

The static drop was 1.74% of 0.7 V on VDD and 1.67% on VSS, against 3% (run ``ir-route-7``,
on ``final-7``). Sign-off read 1.65% and 1.84% (``signoff-5``). Both rest on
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

From run ``views-5`` (pie.lef).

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

From run ``views-5`` (pie.lef).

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

The block is not signed off: release 1.0 is the routed block without the ECO, whose
detailed route did not end (runs ``eco-7`` and ``eco-8``). Each item below is a row of the
sign-off's pending list, with its key in parentheses, from sign-off's run ``signoff-5`` on
``final-7``, followed by the limits of the views themselves.

* Setup in mode ``func`` at SS misses by 19.7 ps, -193 ps in all over 29 endpoints, the
  record builder's select registers and one bank 6 entry gate's clones
  (``pie:slack:setup/func/SS``).
* Hold in mode ``func`` misses by 5.9 ps at FF at a bank 3 SRAM write data pin, 15
  endpoints at FF, all inside the block; SS and TT meet (``pie:slack:hold/func/*``). The
  tap inputs meet hold in sign-off (tap 3 by 1.6 ps at FF), but the views check, which
  leaves out the port driver, reads tap 3 at -5.6 ps at FF (``check-views-3``).
* Hold in scan shift misses by up to 46.1 ps at FF from the scan inputs into their
  chains' first flops, 20 endpoints at FF (``pie:slack:hold/scan/*``).
* 96 pins at SS, 39 at TT and 48 at FF exceed the 320 ps slew limit, worst 375.5 ps, on
  loads of placement buffers (``pie:electrical:slew/*``).
* The clock-pin slew at TT is 64.96 ps against 60 ps on 18 of 27,555 pins
  (``pie:clocks:slew/*``).
* The core tree's insertion is 356.8 ps at SS against 350 ps (``check-clocks-10``)
  (``clock_insertion``).

The views add these limits.

* The timing models leave out derates and uncertainty, and an output's clock-to-output is
  the late arrival at hold too (see What the timing models contain, and ``check-views-3``).
* The models cover mode ``func`` only. Scan shift at the chip is timed flat or with
  ``pie_scan.sdc``.
* One SPEF serves every corner, since the platform's extraction rules hold one corner.
* The SRAMs have typical views only, read at every corner, so every timing figure and the
  SRAM power are estimates.
