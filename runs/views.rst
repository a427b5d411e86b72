Hand-off views
==============

These runs read a copy of the routed and filled database of ``final-5``, with its SPEF and
GDS, in a build folder of their own, at 4 threads and one openroad at a time.

``views-1`` (``make views``, commit c900d39) wrote the three timing models, each in a
session of its own, and the corner-free views from the slow session. The sessions took 7.5,
6.3 and 6.5 minutes at SS, TT and FF, at a peak of 3.2 GB. Two earlier starts were
stopped. The first ran at 8 threads, because flow/config.mk sets ``PIE_THREADS`` over the
environment, so the thread count now goes on make's command line. The second was stopped
after its slow session, because two faults showed in its figures.

- The clock-to-output tables did not agree with flat timing. ``write_timing_model`` builds
  an output's table from its driver's delay over the load alone, which leaves out the wire
  from the driver to the pin, and a timer adds the model pin's capacitance (up to 50 fF on
  the scan outputs) to the chip's load. Read that way, the tables were 0.5 to 35.2 ps over
  the flat arrivals at SS on ``rec_tdata``, 1.5 to 11.0 ps on ``reg_rdata`` and 10.9 to
  28.9 ps on ``scan_out``. The script now moves each table to the flat arrival, without
  derates, at 10 fF plus the pin's capacitance.
- The models leave out the derates and the uncertainty, since ``write_timing_model`` sets
  the constraints' derates aside while it writes, and an output's single table is its late
  arrival, which the timer also reads for hold. Neither can be changed in the writer, so the
  check compares the models with flat timing without derates and uncertainty, and the
  integration notes give the slack both ways.

``check-views-1`` (``make check-views``, commit 03772c9, 16 s, 0.8 GB) passed. The abstract
matches the database: 282.312 x 218.160 um, 932 pins (west 524, east 290, south 114, north 2)
with every shape equal, obstructions on M1 to M7. At each corner, 805 budgeted ports agree
with flat timing to 0.00 ps (bound 1 ps), and 80 ports are untimed in both (the 64 unread
descriptor bits and the 16 constant ``rec_tkeep`` bits). The late table stands above the
early arrival by at most 31.4 ps at SS, 22.3 ps at TT and 17.9 ps at FF, below the output
hold slack left at every port (at least 47.3 ps, at FF).

``bad-input-views-1`` (``make bad-input-views``, 17 s) checked a copy of the views whose
fast model carries the slow arcs, as a session with several corners loaded writes it, and
whose ``tap1_desc_valid`` pin sits one track north. The check failed as it should, with
1,611 faults: 1,610 arcs of the fast model (up to +237.6 ps at ``rec_tvalid``) and the
moved pin.

``check-clocks-7`` (``make check-clocks``, commit c806487, 5.9 minutes, 4.5 GB) reads the
same insertion and skew as ``check-clocks-6``, with the mean insertion and the SRAM clock
pins added, and fails on the core tree's insertion as before (463.1 ps at SS against 350).

``signoff-rebuilt-1`` (``signoff run signoff/pie.toml --only lock,rebuilt``, 5 s) compared
the committed views with the built ones: 4 of 4 equal. The lock check had nothing to
compare from that separate work tree, which has no copy of the locked limits beside it.

Views of the sixth pass
-----------------------

``views-2`` (``make views PIE_THREADS=4``) wrote the views of ``final-6`` in about 13
minutes, and ``make views-commit`` copied them into views/. The abstract came out equal to
that of ``views-1``, since the outline and pins did not change, and the three timing models
were renewed. ``check-views-2`` passes. At FF the tap descriptors keep as little as 1.1 ps
of input hold under the block's constraints (tap 3), against 4.7 ps on ``final-5``, and an
output's late table reads hold up to 31.7 ps late at SS, 23.4 ps at TT and 19.2 ps at FF.
The integration notes' tables were generated again from these reports and from
``check-clocks-8``, ``check-gray-6`` and the chains of ``cts-10``.

Views of the twelfth pass
-------------------------

``views-7`` (``make -j3 views``, 14 threads a session, one session a corner) wrote the views
of ``final-9`` in 8.3 minutes, and ``make views-commit`` copied them into views/ (commit
e3ed563) before the sign-off run, which checks that the committed views equal the built
ones (``signoff-7``: rebuilt, 4 of 4). The abstract is unchanged and the three timing
models are renewed. ``check-views-5`` passes: the models lie within 1.0 ps of flat timing
at every port, the tap descriptors keep 3.6 ps of input hold at FF without the port
driver (tap 3), and an output's late table reads hold up to 30.8 ps late at SS, 23.3 ps
at TT and 19.0 ps at FF. Runs ``views-3`` to ``views-6`` are recorded in runs/README.rst.
