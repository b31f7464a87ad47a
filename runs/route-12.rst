route-12: the base flow with the scouted row's marker and the SRAM access enable
==============================================================================

The base layout of commit ``c015613`` (the scouted row's marker without a
read, a head entry leaving in the read's cycle freeing a place, the SRAM
access enable of the clocked reset, the port registers' clock cells in the
base's finish stage). ``make final`` on 8 threads in a build folder started
empty, 14:56 to 17:25, with the derivative's flow beside it on 7 threads;
then the whole ``signoff run signoff/naivasha_qff.toml`` (6 threads, from
17:30) and ``make checks`` on its final database. The flow scripts were
those of commit ``c015613``; the stages from the global route on sourced the
``region_members.tcl`` of commit ``535b1de``, whose region clamp is unset for
the base and changes nothing there.

Databases: ``6_final.odb`` SHA-256 ``c0d4553b...``, ``6_final.gds``
``b016b891...`` (date records zeroed; ``scripts/db_checksums.py``).

Result
------

.. code-block:: text

   stage                    setup slow          hold slow       hold fast       other
   floorplan                -                   -               -               899,238 um2 of cells, 416 rows, die 3,790,864 um2
   place (func report)      -0.473 ns           -               -
   clock tree               -0.383 ns           +0.017 ns       -0.020 ns       after the tree stage's repair (-0.273 ns
                                                                                against its 0.3 ns margin)
   global route             -0.606 ns           -0.121 ns       -0.196 ns       overflow 0
   detailed route           -                   -               -               135 router violations, 126 antenna nets
   finish ECO, before       -0.695 ns           -0.008 ns       -0.002 ns       (routed, extracted); 15 port registers
                                                                                more than 0.45 ns early got clock cells
   finish ECO, after        -0.231 ns           +0.179 ns       +0.063 ns       742 cells added, resized or moved, 1,931
                                                                                nets routed again; 62 router violations
   touch-up                 -0.230 ns           +0.146 ns       +0.054 ns       0 router violations, 0 antenna nets

Sign-off (``runs/signoff-route-12.txt``, 17:30 to 18:36): SIGNOFF FAIL, 27
checks pass, among them DRC (3,574 s), LVS, routing, antenna, electrical,
corners, IR, power (93.81 mW), bench, gate-level simulation, coverage,
mutants, equivalence and crossings; hold +0.063 ns at fast. Three fail:

- ``slack``: setup -0.230 ns at slow, 7 of 21,127 endpoints, all timeline
  SRAM inputs;
- ``clocks``: only for the pending row of route-11's port skew, under which
  nothing fails any more (the row was removed);
- ``record``: setup slack and excepted endpoints (3,504) against release
  1.0's recorded row (+0.005 ns, 3,424).

Own checks (``make checks``): X-propagation passes; the scan shift of all
eight chains passes; every target passes, among them the clocked reset's
clear into the SRAM inputs (slow: setup +5.095 ns over two cycles, hold
+1.940 ns; fast: setup +10.204 ns, hold +0.763 ns), the SRAM clock lead
(1.033 ns or more to the earliest register, against 0.85 ns) and the SRAM
input hold (+0.929 ns or more slow, +0.381 ns or more fast). The register
spread of ``clk`` is 0.991 ns at slow and 0.427 ns at fast.

Diagnosis
---------

- All seven failing endpoints are inputs of three timeline SRAMs (``A_WEN``,
  ``A_MEN``, ``A_REN``, ``A_ADDR[1]``, ``A_ADDR[2]``). Their paths start at
  the head entry's state and the pair's slot owner and run through the
  fetch request (the head entry's pop terms, the queue room, ``want_entry``)
  to the pair's grant, which selects the timeline SRAM's address and enables.
  The head's pop terms (``issue_play``, which compares the 10-bit due count,
  ``wait_pop``, ``stop_pop``) that now free a queue place lengthen that
  path: route-11 read -0.116 ns at global route, this run -0.606 ns.
- The timeline SRAMs' clocks lead the registers that drive them by about
  1.9 ns at slow, twice the 0.85 ns that the SRAM input hold needs, and the
  own target on the lead leaves at most about 0.19 ns to give back.
- Port skew passes now (the clock cells of the finish stage), so the
  pending row of route-11 was removed; the clocked reset's timing into the
  SRAM inputs passes with the access enable.

What follows
------------

A restructured fetch request: the due count's "within two" registered
(a decision, the cycle after it and a PLAY start load at least 3, otherwise
the count steps down), and the queue room written with the late head term
last. Its placement read -0.337 ns on the sequencer-to-SRAM class against
this run's -0.473 ns, and its global route -0.202 ns against -0.606 ns
(run route-13).
