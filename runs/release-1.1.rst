release-1.1: one make signoff of the derivative from a clean checkout
=====================================================================

``make signoff CHANNELS=8 SIGNOFF_JOBS=14`` on a fresh clone of commit
``e5e00f3`` in a folder of its own, with an empty ``build/``: the flow on 8
threads, the ECO on 8, the base's sign-off on the 6 threads that the ECO
leaves, and the ECO's sign-off on 8 once its database exists. Other runs on
the machine during it: run clock-balance-01 and database dumps (6 threads
at most, while the flow ran), and the two release runs below (7 threads,
while the clone's ECO sign-off ran). The commits after ``e5e00f3`` add a
report script and documents, and change no file that the run reads.
Excerpt: ``runs/signoff-release-1.1.txt``; generated row:
``runs/latest_ch8.rst``.

Times
-----

.. code-block:: text

   20:30:50  start
   20:52     4_cts.odb
   21:49     5_route.odb
   23:10     6_final.gds (flow: 2 h 40 min)
   23:52     the ECO's 6_final.gds (ECO: 42 min)
   00:19     the base's sign-off ended (6 threads, 69 min, DRC 4,132 s)
   01:01     the ECO's sign-off ended (8 threads, 68 min, DRC 4,088 s)
   01:08     own checks ended; make signoff exit 0 (4 h 37 min 50 s)

Result
------

.. code-block:: text

   flow: synthesis to GDS; 1_synth.odb, 4_cts.odb, 5_route.odb and
     6_final.odb equal run ch8-route-04's byte for byte; 6_final.gds equal
     apart from its 199 date records
   ECO: two rounds as run ch8-eco-03 (507 and 81 cells, 1,096 and 164
     nets, router and antenna violations 0; setup +0.135 ns at slow, hold
     +0.042 ns at fast at 60 ps); 6_final.odb and 6_final.def equal
     ch8-eco-03's byte for byte, the GDS apart from its date records
   signoff run signoff/naivasha_qff_ch8.toml: SIGNOFF PASS, 29 passed
     (record 18 of 18 passed against runs/signoff.csv)
   signoff run signoff/naivasha_qff_ch8_eco.toml: SIGNOFF PASS, 30 passed
     (record 19 of 19 passed; 1.183% of instances touched)
   own checks: X-propagation, scan shift of all eight chains, targets
     (utilization 51.95%, aspect 1.499:1, hold buffers 0.98%, SRAM input
     hold and clock margins), ECO estimate (0.43%), ECO targets (hold
     buffers 0.98%): all pass
   make signoff exit 0

``runs/latest_ch8.rst`` reads the flow's own reports: its setup (+0.410
ns) and hold are the finish stage's report on the flow's SDC, and its 86
router markers are those of the flow's detailed route before the finish
stage's ECO and touch-up; the sign-off's figures above are the ones
judged. In the clone's folder the sign-off's lock check had nothing to
compare (N/A), because the locked limits lie beside the project's own
checkout; there ``signoff lock`` and the release runs' lock check pass.

Checksums
---------

SHA-256 by ``scripts/db_checksums.py`` (a GDS hashed with its 199 date
records zeroed), of this run's databases:

.. code-block:: text

   7600cd5142a63d9868800817677fe2ba12af217c80806e69b78333a41e8aae64  base 1_synth.odb
   57518c4491f1708ec624a6f326b9cf60a2408b13a6f85f235e271ee6267c1b0c  base 4_cts.odb
   95051808f9c22079e0e2d8751b90954ee6885ab2efdf319afeeed28892691d92  base 5_route.odb
   4412fe63ea2cd182e09a75f87d86c7fdf93586fffc59afe5d1040c6d01dbf36c  base 6_final.odb
   441239b6fa5f6376106db731b26cc85e518bdd53a43e8e17681359e944da8d78  base 6_final.gds
   a562d93a2640dfbbe92216152686fb132250adc70b41f89ebafe20636c46c279  ECO 6_final.odb
   b7fce97676e65a1760da8d69e575e10f54c8d7c9e5819bd5d084aa06bf6d1492  ECO 6_final.def
   54032537e79a69129db4f796801cd5ceedcd7ca03d9cbe9081ce1f59ce7e0679  ECO 6_final.gds

They equal the working checkout's databases of runs ch8-route-04 and
ch8-eco-03, taken with the same script.

Reproducibility
---------------

``5_1_grt.odb`` (global route and its repairs) differs from the working
checkout's by a few bytes (60,300,614 against 60,300,694 here; a clone of
commit ``4490745`` was 12 bytes short), with the same log apart from
paths and times. Dumps of both (every instance's master, location,
orientation and status, every net's pins and route guides; and the
nets' types and non-default rules, the instances' and the block's
properties, groups and regions) are the same. ``5_2_route.odb`` onwards are equal byte
for byte, so whatever differs is not read by the detailed route. Not
traced further.

Release runs
------------

``signoff run --release`` on both, in the project's checkout, whose
databases carry the checksums above (excerpt
``runs/signoff-release-1.1-release.txt``), 7 threads each:

.. code-block:: text

   signoff run signoff/naivasha_qff_ch8.toml --release       SIGNOFF PASS, 30 passed
     lock 2 of 2, record 18 of 18; DRC 836 s; 14 min
   signoff run signoff/naivasha_qff_ch8_eco.toml --release   SIGNOFF PASS, 31 passed
     lock 1 of 1, record 19 of 19, frozen 6 of 6; DRC 828 s; 14 min

As in release 1.0's release runs, the tool notes that the kit's extra DRC
rules are not run for a release of over 10,000 cells; the whole runs of
the make signoff above ran them (DRC 4,132 s and 4,088 s) and passed.

Figures
-------

From the figures lines of this run's two sign-offs:
``naivasha_qff_ch8``: setup +0.143 ns at slow, hold +0.088 ns at fast,
102.98 mW on the sign-off workload, die 4.1805e6 um2 against at most
4,250,000 um2. ``naivasha_qff_ch8_eco``: setup +0.135 ns at slow, hold
+0.042 ns at fast with 60 ps of hold uncertainty, 1.183% of the base's
instances touched against at most 3%, 103.07 mW; hold buffers 0.98%
against 8% (own ECO targets). The IR drop (0.27% and 0.28% on the base,
0.28% on the ECO, against 3%) and the ECO's worst slew (0.727 ns against
0.8 ns) are from the reports of runs ch8-route-04 and ch8-eco-03 on the
same databases; this run's ir and electrical checks passed on them. Not a bar
and not met: the register spread of ``clk`` (1.055 ns at slow against an
aim of about 0.4 ns; run clock-balance-01 for its cause). DRC density is
not checked by the sign-off.
