ch8-eco-03: the derivative's second stepping with the first pass's guides
=========================================================================

``make eco CHANNELS=8`` (8 threads) on run ch8-route-04's final database
with the two options that run ch8-eco-02 led to (``eco/eco.mk``:
``ECO_GRT_ALLOW_CONGESTION=1 ECO_CLEAN_MARGIN=3``). Three tries; the third
made the database.

Tries
-----

.. code-block:: text

   try 1  16:41  first round's route clean after 6 iterations; antenna pass 1
                 (15 nets, 28 diodes): the detailed route stopped at once with
                 [ERROR DRT-0352] Input route guides are congested.
   try 2  17:06  the router's congestion setting cleared after the round's
                 global route (grt::set_allow_congestion 0): the same stop at
                 the same place, so the antenna repair's own incremental route
                 marks its guides congested with the setting off too
   try 3  17:29  guides marked congested written again unmarked before each
                 detailed route (same boxes and layers; 348 guides of the 15
                 antenna nets); the ECO ended at 18:13 (43 min 25 s with its GDS)

Try 3 is the committed script; the grt setting of try 2 was taken out
again. A later edit of ``eco/eco.tcl`` added comments only.

Rounds of try 3
---------------

.. code-block:: text

   round 1: cells added or resized 507, nets routed again 1096
   route 1: 9347 1537 1457 91 1 1 0          (ch8-eco-02: 25078 ... 2 after 30)
   round 1, antenna pass 1: antenna nets 15; 28 diodes
   guides marked congested written again unmarked: 348 of 15 nets
   route 2: 707 42 39 0
   round 1, antenna pass 2: antenna nets 0

   AFTER ROUND 1 (func, extracted)
   setup slow: worst -0.645 ns, total -6.152 ns
   hold slow: worst 0.102 ns;  hold fast: worst 0.036 ns
   pins over their slew limit at slow: 182, at fast: 45

   round 2: slew mended on the read parasitics: 33 drivers resized, 46 buffers
   round 2: cells added or resized 81, nets routed again 164
   route 3: 4111 467 353 30 3 0
   antenna passes: 3 nets (8 diodes), 1 net (1 diode), 0

   AFTER ROUND 2 (func, extracted)
   setup slow: worst 0.135 ns, total 0.000 ns
   hold slow: worst 0.183 ns;  setup fast: worst 2.860 ns;  hold fast: worst 0.042 ns
   pins over their slew limit at slow: 0, at fast: 0

   instances of the base: 57707
   added 383, resized 194, moved 0, removed 0: 577 touched, 1.00% of the base
   with the antenna diodes: added 420 (37 antenna diodes): 614 touched, 1.06%
   hold buffers: 771 (3 added), 12590 um2, 0.98% of 1287442 um2 of cells

No route left a violation, so the clean-up (and its 3 um margin) did not
run. The margin was exercised in a scratch session on ch8-route-04's
database with ch8-eco-01's router report and the route stubbed: 18 nets at
3 um (4 named), 36 at 6 um; its effect on a route has not been seen.

Round 1's setup miss
--------------------

The first pass of the global route goes round the places that read full
with the base's wires counted, and some changed nets came out long. The
worst path after round 1 (slow, extracted; a scratch report on
``round_1.odb``) ran from pair 2 channel 1's ``refill_count_q[0]`` to its
waveform SRAM's ``A_ADDR[6]``:

.. code-block:: text

   Fanout  Cap    Slew   Delay
        3  0.487  3.057  2.052  u_sequencer/_1996_/Y (sg13g2_inv_1)
        8  0.476  1.503  1.538  u_sequencer/fanout13602/X (sg13g2_buf_2)
                                slack -0.645 (VIOLATED)

The 45 pins over 0.8 ns at fast were all in pairs 1 and 2 (the ECO's
``wire*`` buffers of ``u_decide`` and sequencer row registers). Round 2's
slew mending on that extraction sized up or buffered their drivers, and
the extraction after it met every rule. The cost is a second round of 81
cells and 164 nets: 1.00% of the base's instances in all (release 1.0's
ECO on the seven-channel block: 0.90%).

Sign-off
--------

``signoff run signoff/naivasha_qff_ch8_eco.toml -j 10 --record``, the whole
run, on this database (``runs/signoff-ch8-eco-03.txt``): SIGNOFF PASS, 30
checks passed; ``record`` not applicable, as the run wrote the
configuration's 17 figures to ``runs/signoff.csv``. DRC took 4,696 s.

.. code-block:: text

   frozen: clock_tree, logic, ports, pins, pin_order, outline: 0 changes each
           (cells added 383, removed 0, resized 194, moved 109; nets rerouted 2,614)
   goals:  eco_touched_pct 1.183 (at most 3); setup_slack_ns 0.13468 (at least 0)
   setup   +0.135 ns at slow (func); hold +0.042 ns at fast, +0.183 ns at slow
   slew    0 pins over 0.8 ns; worst u_sequencer/_2002_/A1 0.727 ns at slow
   antenna 0 nets; routing, LVS, DRC pass; IR 0.28% (3.38 mV); 103.07 mW

The sign-off counts 109 cells as moved where the ECO's own count has none;
the base's ECO had the same difference (79 moved in its sign-off). The
derivative's base had setup +0.143 ns, hold +0.088 ns at fast with 0 ps of
added uncertainty, and 102.98 mW.

``make eco-checks CHANNELS=8``: hold buffers 0.98% of the cell area (771
cells, 12,590 of 1,287,442 um2), target under 8%.

Databases
---------

SHA-256 (``scripts/db_checksums.py``):

.. code-block:: text

   a562d93a2640dfbbe92216152686fb132250adc70b41f89ebafe20636c46c279  6_final.odb
   b7fce97676e65a1760da8d69e575e10f54c8d7c9e5819bd5d084aa06bf6d1492  6_final.def
   54032537e79a69129db4f796801cd5ceedcd7ca03d9cbe9081ce1f59ce7e0679  6_final.gds (199 date records zeroed)

The seven-channel ECO
---------------------

Both options are unset for the seven-channel block, and its route never
left a violation to clean up. ``make eco`` on release 1.0's base database
(4 threads) gave release 1.0's ECO checksums for ``6_final.odb``,
``6_final.def`` and ``6_final.gds`` twice: with the script of the first
try, and with the script of commit ``e75eece`` (run release-1.0-check-3).

Release run
-----------

``signoff run --release`` on this database, in the working checkout, with
the record row in ``runs/signoff.csv`` (``runs/signoff-ch8-eco-03-release.txt``):
SIGNOFF PASS, 31 checks, record 19 of 19 compared; DRC 755 s, with the note that the kit's extra rules were not run for a release of over 10,000 cells, as in release 1.0's release runs.
