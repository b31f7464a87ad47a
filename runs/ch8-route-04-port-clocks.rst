ch8-route-04: port registers' clock and antenna buffers
=======================================================

``make final CHANNELS=8`` at commit ``abd8e6b`` with the blank-line fix of
the next commit (8 threads). The sign-off of run ch8-route-03 failed on
two items (its record): one antenna net, and three west-column port
registers up to 0.514 ns ahead of the clock's mean. Both fixes are options
of the finish stage that only ``flow/config_ch8.mk`` sets:

- ``QFF_PORT_CLOCK_TARGET = 0.45``: on the routed parasitics, ahead of the
  ECO's repair, every register on a port path that arrives more than
  0.45 ns ahead of its clock's mean at slow gets a cell of
  ``QFF_PORT_CLOCK_CELLS`` on its clock pin (``qff_port_register_clocks``,
  ``flow/scripts/eco_procs.tcl``).
- ``QFF_ANTENNA_BUFFER = sg13g2_buf_8``: in the touch-up, each gate pin
  still over an antenna rule after the diode rounds gets a buf_8 beside it,
  up to four rounds (``qff_antenna_buffers``).

Stages before the finish stage are ch8-route-03's: the tree stage was run
again (its stamp file had been removed by a start that a blank line in the
configuration's tree section set off; the line was taken out) and gave
the same database (ORFS's sha1 of ``4_1_cts.odb`` 7056324e1edfb75e7cf7 in
both runs), so global and detailed route stood.

Finish stage
------------

.. code-block:: text

   before the ECO (routed, extracted): setup_slow_wns -0.591  hold_fast_wns -0.084
   port registers of clk: 307 on port paths, mean arrival 2.716 ns at slow, worst distance 0.507 ns;
     16 more than 0.45 ns early, 0 more than 0.45 ns late
   (16 x) port register u_ingress/...: sg13g2_buf_1 added, arrival now 2.298 to 2.319 ns at slow
   slew round 1: 948 input pins at or over 0.9 ns, 174 drivers resized, 101 buffered
   slew round 2: 77 input pins at or over 0.9 ns, 1 drivers resized, 0 buffered
   slew round 3: 72 input pins at or over 0.9 ns, 0 drivers resized, 0 buffered
   weak drivers on paths under the setup margin: 10 buffered
   cells added, resized or moved: 966; removed: 0; nets routed again: 2316
   before round 1: routing violations 0, nets with antenna violations 106
   before round 2: routing violations 0, nets with antenna violations 7
   before round 3: routing violations 0, nets with antenna violations 1
   routing violations after the ECO: 0; nets with antenna violations: 0
   after the ECO (routed, extracted): setup_slow_wns 0.143  hold_slow_wns 0.199  hold_fast_wns 0.084
   touch-up: 1 SRAM input at 0.566 ns and 5 core inputs at 1.136 ns mended, 8 nets routed again
   touch-up round 1: routing violations 0, nets with antenna violations 0
   antenna buffers, round 1: nets with antenna violations 0
   touch-up, after (routed, extracted): setup_slow_wns 0.143  hold_slow_wns 0.198  hold_fast_wns 0.088

The ECO's own antenna rounds ended clean this time, so the antenna buffers
had nothing to do; the option was exercised only in the scratch session of
ch8-route-03's record. The third slew round left 72 pins at or over
0.9 ns whose drivers the sizing skips (clock buffers and SRAM outputs);
in ch8-route-03 it left none. The pins were not listed. The buffers on
the 16 clock pins split 16 leaf nets whose extracted wires no longer fit
them, which is the likely cause; it was not shown. The sign-off's
electrical check reads the final wires (below).

The ECO's part of the stage took 4,112 s (ch8-route-03: 4,815 s).

Sign-off
--------

The whole ``signoff run signoff/naivasha_qff_ch8.toml`` (10 threads; its
lines in ``signoff-ch8-route-04.txt``) passed 29 checks, DRC among them
(4,163 s, density not checked by the sign-off), and stopped on ``record``
alone, since ``runs/signoff.csv`` held no row for the derivative yet:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 4163 s
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for naivasha_qff_ch8: run once with --record, and commit it
   figures: setup_slack_ns=0.14319 hold_slack_ns=0.087688 power_mw=102.98 cell_area_um2=1.2803e+06
            port_skew_ns=0.413 clock_skew_ns=1.055 ir_drop_pct=0.28
   SIGNOFF FAIL naivasha_qff_ch8 (not signed off): 29 passed; failed: record

The port registers now lie within 0.413 ns of the mean (0.514 before), and
no net breaks an antenna rule. Setup at slow is +0.143 ns, past the
derivative's +50 ps aim, and hold +0.088 ns at fast. The derivative's
figures were then written to ``runs/signoff.csv`` by a run with
``--record`` over every check but DRC (which gives no recorded figure of
its own); the release run compares them.

Release run
-----------

``signoff run --release`` on this database, in the working checkout, with
the record row in ``runs/signoff.csv`` (``runs/signoff-ch8-route-04-release.txt``):
SIGNOFF PASS, 30 checks, record 18 of 18 compared; DRC 821 s, with the note that the kit's extra rules were not run for a release of over 10,000 cells, as in release 1.0's release runs.
