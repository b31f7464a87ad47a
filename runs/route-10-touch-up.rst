route-10: a touch-up after the ECO's reroute
============================================

Flow of commit af48433 (8 threads). Synthesis to detailed route are
route-07's stages and the finish stage's ECO is route-09's, unchanged; the
finish stage gains a touch-up session after the ECO (``touch_up.tcl``).

Diagnosis
---------

Run route-09 left one pin over its limit: pair 0 channel 1's waveform SRAM
``A_DIN[9]`` at 0.710 ns against the SRAM's 0.5952 ns at slow. Its net
(``net12489``) is driven by a ``buf_2`` at (969, 1219) um, and its three
loads lie 120 to 200 um east of it, one 160 um to the south and two about
100 um to the north, so 151 fF of wire hang on the driver. The flow's extraction and the sign-off's parasitics read
the same 0.7103 ns on this pin.

The ECO had a branch that was meant to put a buffer beside every SRAM input
over 0.45 ns. It never fired: it told SRAMs by OpenSTA's ``is_macro``
property, which reads 0 for the SRAM instances of this database, so every
SRAM input was judged against the core target of 0.9 ns instead. The ECO
now tells macros by the master's block type in the database, and SRAM
inputs are judged on the final wires, after the reroute.

Fix
---

- ``eco.tcl``: the SRAM branch is removed (it had no effect in any run, so
  the ECO's result is unchanged), and the procedures move to
  ``eco_procs.tcl``.
- ``touch_up.tcl``, a session of its own in the finish stage: it reads the
  ECO's database and parasitics, buffers every SRAM input at or over 0.55 ns
  beside the pin, sizes up or buffers the driver of every core input at or
  over 1.1 ns, legalizes only those cells, removes the wires of the nets
  whose pins changed, and routes them from an incremental global route with
  every other wire kept. It starts from the written database, because the
  ECO's extraction drops the router's patches from the wires it reads.

.. code-block:: text

   ECO (as route-09, same figures to the picosecond):
     1602 cells added, resized or moved, 3698 nets routed again,
     router markers 26, antenna nets 125, 7, 1, 0
     after (extracted): setup +0.004 ns, hold +0.216 slow, +0.087 fast
   touch-up:
     1 pin: g_pair[0].u_pair/g_channel[1].u_channel/u_wave/u_macro/A_DIN[9] at 0.710 ns
     1 cell added (buf_4 beside the pin), 2 nets routed again
     router violations 0 (the 26 markers of the ECO's route are gone too),
     antenna nets 0
     after (extracted): setup +0.005 ns, hold +0.213 slow, +0.085 fast
     input pins left at or over 0.55 ns (SRAM) or 1.1 ns (core): 0

A trial of the same touch-up in a scratch session on route-09's saved
database, before it became a stage, gave the same result (403 s on 8
threads).

Sign-off
--------

The whole ``signoff run signoff/naivasha_qff.toml -j 8 --record`` on the
final database and GDS gives SIGNOFF PASS: 29 checks pass, none is pending
(``signoff-route-10.txt``, figures in ``signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - route-09
     - route-10
   * - electrical
     - 1 pin: ``A_DIN[9]`` at 0.710 ns against 0.5952 ns
     - pass; worst SRAM input ``A_BM[26]`` of the same SRAM at 0.496 ns
       against 0.5952 ns
   * - setup at slow
     - +0.00365 ns
     - +0.00479 ns, from ``u_apb/command_addr_q[2]`` to pair 3's
       ``mem_rdata[19]``
   * - hold
     - +0.087 ns fast
     - +0.0847 ns fast
   * - routing, antenna, LVS
     - pass
     - pass
   * - DRC
     - pass, 4,962 s
     - pass, 3,998 s; the sign-off notes that density was not checked
   * - IR drop
     - 0.19% VDD, 0.15% VSS
     - 0.192% VDD (2.31 mV), 0.146% VSS (1.76 mV)
   * - power
     - 92.35 mW
     - 92.35 mW
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 29 passed

The own checks (``make checks``) pass on the same database: scan chains
flush, hold buffers 0.90% (622 cells), SRAM input hold at least 0.787 ns
slow and 0.334 ns fast, SRAM clock lead at least 0.970 ns, ``clk``
insertion 2.731 ns mean at slow (2.198 to 3.152 ns, spread 0.955 ns) and
1.192 ns at fast (0.961 to 1.371 ns, spread 0.411 ns), ECO estimate 0.34%
(172 nets over 0.8 ns, no hold miss at 60 ps).

The setup margin stays thin (+0.005 ns), and the register spread at slow
(0.955 ns) stays over the aim of about 0.4 ns. This run's database was
built by the stage stamps in a working ``build/``: the finish stage was run
by ``make final``, whose recipe shell was stopped after the ECO; the
touch-up, report and GDS steps of the same recipe were then run by hand
with the same commands and the stage stamp written as the recipe writes
it. The ECO's result equals route-09's to the byte (196,759,628 bytes of
``6_1_fill.odb`` in both), so the stages repeat at 8 threads.
