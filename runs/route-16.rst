route-16: the base flow of commit 096cf9c, rebuilt from an empty build folder
==============================================================================

``make final`` of commit ``096cf9c`` on a clean clone, 8 threads, from an
empty build folder (the build folder of the machine's earlier session was
gone). The flow's inputs are those of commit ``7bfb1c4``; commit
``096cf9c`` changed only the second stepping's ECO. The derivative's flow
ran beside it on 7 threads until the finish ECO, and was then held
(``SIGSTOP``) from 10:48, since with both flows side by side the base's
detailed route took 82 minutes against route-15's 32.

Synthesis 06:27, clock tree 06:50, global route 07:21, detailed route
08:46, finish ECO 10:59, final stage (three touch-up rounds, final report,
GDS, pictures) 12:34; 6 h 8 min in all, from 06:26.

- ``5_2_route.odb``: SHA-1 ``ebb56a0d...``, route-15's.
- ``6_1_fill.odb`` of the finish ECO: ORFS's SHA-1 ``ff4b79a9...``,
  route-15's ``6_1_eco.odb``.
- ``6_final.odb`` SHA-256 ``31fb9bd8...`` and ``6_final.gds``
  ``0d521257...`` (199 date records zeroed; ``scripts/db_checksums.py``):
  route-15's database and GDS byte for byte, so route-15's whole sign-off
  (SIGNOFF PASS, ``runs/signoff-route-15.txt``) stands for this database.
  No sign-off was run on it again here.

The clock wire mend of commit ``096cf9c`` was tried on this run's
``5_2_route.odb`` in a scratch session on 2 threads, beside the flows
(``mend_fail_test.tcl``, not kept in the project): 20 clock nets lost
their wires, the mend was allowed one check (``ECO_MEND_ATTEMPTS=1``),
and the database is one that the router's checker does not read clean
before the finish stage.

.. code-block:: text

   clock nets cut: 20
   clock wire mend, check 1: 20 clock nets given their base wires;
     checker: 88 violations, 33 signal nets named
   clock wire mend: 2 violations name no signal net: Metal Spacing; Metal Spacing
   mend took 653.1 s, violations 88
   clock nets differing after the mend: 0

So the mend gave back every cut wire (compared entry by entry with the
base's inside the mend, and by segments and vias afterwards), and on a
database it cannot clean it ended with the violations set and the
checker's report kept as ``mend_drc_failed.rpt``, which fails the ECO.
