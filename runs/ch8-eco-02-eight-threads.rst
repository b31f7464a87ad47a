ch8-eco-02: the derivative's second stepping on 8 threads (stopped)
===================================================================

``make eco CHANNELS=8`` at commit ``4490745`` (8 threads) on run
ch8-route-04's final database (SHA-256 ``4412fe63...``), started at
14:59 and stopped at 16:41 in the clean-up of its first round's route. A
probe (a copy of the ECO script that stops after the incremental global
route, which it runs with ``-verbose``; 2 threads) ran beside it.

Repair
------

As in ch8-eco-01: 1,268 pins over 0.8 ns of slew at slow on the base's
extraction, none at fast; round 1 added or resized 507 cells and removed
the wires of 1,096 nets.

Incremental global route
------------------------

``global_route -end_incremental`` took about half an hour on one thread
before the detailed route began (no time stamps in the log; 15:0x to
15:35). The probe measured it:

.. code-block:: text

   PROBE start_incremental 3 s
   [INFO GRT-0009] rerouting 795 nets.
   ... four passes (Maximum degree 9, 9, 11, 11)
   [INFO GRT-0014] Routed nets: 2392
   PROBE end_incremental 2320 s

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          349155         15999            4.58%             0 /  0 /  0
   Metal3          536799         55808           10.40%             0 /  0 /  0

The router counts the base's wires as obstructions (Metal2 349,155 of the
605,262 that the flow's global route had, Metal3 536,799 of 986,560).
Where the 795 changed nets met overflow, it added the nets crossing the
congested places and routed again, four times, until 2,392 nets were
routed without overflow. Only the changed nets lose their wires in the
ECO, so the new guides of the other 1,597 go unused: of the 39 minutes,
the first pass is the part that the detailed route needs. Eight clock nets
had their non-default rule dropped on the way (GRT-0273); the
seven-channel ECO's log has no such warning.

Detailed route
--------------

.. code-block:: text

   iteration   0      1     2     3    4    5    6    7    8    9   10   11   12   13 ... 30
   ch8-eco-02  25078  4295  3596  1189  808  406  379  296  218  205  132  42   35   30 ... 2

The counts equal ch8-eco-01's on 4 threads iteration for iteration; the
30 iterations took 52 minutes here (two hours there). The two violations
left are the ones of ch8-eco-01:

.. code-block:: text

   Short  sram_rdata[63] / net19223        (1752.86, 1388.00) Metal2
   Short  sram_rdata[62] / tie_lo_net_251  (1748.54, 1377.50) Metal2

Both lie at the north-east corner of pair 0 channel 1's waveform SRAM
(``u_wave/u_macro``, 984.96 to 1769.44 um by 1254.96 to 1373.74 um, its
pins on the north edge): one over the register ``read_data[63]``
(``sdfrbpq_2``, 1749.60 to 1766.88 um in the row at 1387.26 um), whose D
input is ``sram_rdata[63]``, the other 3.8 um above the SRAM's edge, under
the shared tie cell ``tie_lo_251`` (1748.16 um, row at 1383.48 um). The
ECO's clean-up removed the wires of the four named nets and routed again:

.. code-block:: text

   iteration   0   ...  16   ...  21
   clean-up    25       5         5     (Metal2: 13 shorts, 2 spacing at iteration 0)

Routing only the named nets again put them back into the same two tracks
beside the register and the tie cell, whose other nets kept their wires.
The run was stopped at the 21st iteration of that clean-up.

Fix (run ch8-eco-03)
--------------------

Two options of the ECO script, set only for the derivative in
``eco/eco.mk`` (the seven-channel ECO leaves both unset, so its commands
are those of release 1.0):

- ``ECO_GRT_ALLOW_CONGESTION = 1``: the incremental global route keeps its
  first pass (``-allow_congestion``), and guides that a later incremental
  route marks congested are written again unmarked before the detailed
  route; the detailed router settles what overflow is left.
- ``ECO_CLEAN_MARGIN = 3``: a clean-up also removes the wires of the
  signal nets of every standard cell within 3 um of a violation (6 um on
  the second attempt), so that the router can move the register's and the
  tie cell's nets away from the SRAM's output tracks; clock nets keep their
  wires unless the report names them.

The seven-channel ECO's route never left a violation to clean up (release
1.0's log has no clean-up line), so the margin does not reach it either.
