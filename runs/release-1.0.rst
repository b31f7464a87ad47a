release-1.0: one make signoff from a clean checkout
====================================================

``make signoff`` on a fresh clone of commit 7f5b1d8 in a folder of its
own, with an empty ``build/`` (the flow on 8 threads, the ECO on 4). The
clone was made at commit 59724f8 and moved to 7f5b1d8 before its ECO
stage; the commits between change only documents and run records, so
every design, constraint, flow and ECO file of the run is that of both.
It took 5 h 45 min (13:53 to 19:39), with other runs on the machine.
Excerpt: ``runs/signoff-release-1.0.txt``; generated row:
``runs/latest.rst``.

Result
------

.. code-block:: text

   flow: synthesis to GDS; 4_cts.odb, 5_route.odb and 6_final.odb equal
     run route-10's byte for byte; 6_final.gds differs only in its 199
     date records
   ECO: two rounds as run eco-02 (405 and 48 cells, 857 and 97 nets,
     routed clean); 6_final.odb and 6_final.def equal eco-02's byte for
     byte; the GDS differs only in its 199 date records
   signoff run signoff/naivasha_qff.toml: SIGNOFF PASS, 29 passed
     (record 18 of 18 within 2% of runs/signoff.csv; DRC 3,367 s)
   signoff run signoff/naivasha_qff_eco.toml: SIGNOFF PASS, 30 passed
     (record 19 of 19; DRC 3,632 s)
   own checks: X-propagation, scan shift of all eight chains, targets,
     ECO estimate, ECO targets (hold buffers 0.91%): all pass
   make signoff exit 0

``runs/latest.rst`` reads the flow's own reports: its setup (+0.367 ns)
and hold are the finish stage's report on the flow's SDC, and its 81
router markers are those of the flow's detailed route before the finish
stage's ECO; the sign-off's figures above are the ones judged.

In the clone's folder the sign-off's lock check had nothing to compare
(N/A), because the locked limits lie beside the project's own checkout;
there ``signoff lock`` and the lock check of the recorded runs pass.

Checksums
---------

SHA-256 of release 1.0's databases (``scripts/db_checksums.py``; a GDS is
hashed with its 199 date records zeroed), taken on the rebuild of run
release-1.0-check, a clean clone of commit ``58b9fbb`` whose design,
constraint, flow and ECO files are those of this release. The files of
this release run itself were not kept, so these sums come from that
rebuild; the release run had already shown the flow and the ECO to repeat
byte for byte at their thread counts.

.. code-block:: text

   0067870f758ef88e5efe6fb24dd5cee7e40f7603d2dc8978d1bb4fb35a3c3525  base 1_synth.odb
   1265771d56efa12917d289d587276b843d6f5e398364c6c611119ee1e1b88fcf  base 4_cts.odb
   e36ba55322abba4bc5f45bcd0789e4d02b1afff389cbf5bdef48b95c207cb435  base 5_route.odb
   b434d43b77115da47df8de439e732c900bcff7a31f87eef397e319b4055ce43a  base 6_final.odb
   b2a46516c7f4de5851c824efa63bad2cb36a0fbe32e8531df889d6fa431a634f  base 6_final.gds
   0afdd644b2c96eb1c5ac267414a4e7b34165267ae71c84065d57237d970dd1cf  ECO 6_final.odb
   587c0928d352457de86ddcd8efbc8812854fbe4b7f7507a47359bb8cdf2437f5  ECO 6_final.def
   364fefbdd7827fa1aa869369a7d01c112ae3059f626dc7f81f4b26ab559e56e5  ECO 6_final.gds

Release runs
------------

``signoff run --release`` was run on the working checkout's databases,
which the clean build reproduced byte for byte (GDS apart from its date
records): the base's on route-10 (``runs/signoff-route-10-release.txt``,
SIGNOFF PASS, 30 checks) and the second stepping's on eco-02
(``runs/signoff-eco-02-release.txt``, SIGNOFF PASS, 31 checks). They were
not run again in the clone.

Weakness found
--------------

The ECO's global route was given ``-congestion_report_file`` for each
round. Where that route is congested, a congestion report appears in the
project's root under a one-character name (byte 0x04) instead of
``build/eco/congestion_N.rpt``, here and in the clone. The file is not
committed; the option is to be removed from the ECO after 1.0, which
changes the ECO's script and so needs its run again.
Commit ``a5961d7`` removed it; run release-1.0-check showed the ECO's
database unchanged by that.
