route-13: the fetch request's restructure, base flow (exploratory)
================================================================

The base layout of the sequencer of commit ``ecd2ea0`` (the due count's
"within two" registered, the queue room with the late head term last, the
fetch address selected without ``want_entry``), with the flow scripts of
commit ``535b1de``, in a build folder of its own. Synthesis, floorplan,
placement, clock tree and global route ran on 2 threads (16:24 to 17:40,
beside route-12's sign-off and ch8-route-06); the detailed route and the
finish stage on 8 threads (from 17:41). The mixed thread counts make it a
trial, not a run to repeat: a clean ``make final`` runs every stage on 8.

Result
------

.. code-block:: text

   stage                    setup slow          hold slow       hold fast       other
   floorplan                -                   -               -               899,006 um2 of cells, die 3,790,099 um2
   place (func report)      -0.461 ns           -               -               sequencer-to-SRAM class -0.337 ns
                                                                                (route-12: -0.473 ns)
   clock tree               -0.026 ns           -               -               after the tree stage's repair
                                                                                (route-12: -0.273 ns)
   global route             -0.202 ns           -0.136 ns       -0.118 ns       overflow 0 (route-12: -0.606 ns)
   detailed route           -                   -               -               96 router violations, 117 antenna nets
   finish ECO, before       -0.845 ns           +0.008 ns       -0.032 ns       (routed, extracted)
   finish ECO               -                   -               -               861 cells added, resized or moved, 2,180
                                                                                nets to route again; the ECO's global
                                                                                route stopped with GRT-0232 (congestion
                                                                                too high) after its antenna diodes

Diagnosis
---------

- The restructure did what it was for: the fetch request's paths into the
  SRAMs came out 0.14 ns better at placement, and the whole design 0.4 ns
  better at global route, than route-12's.
- On the detailed routes the worst paths were the APB read data's: from
  ``u_apb/command_addr_q`` in the west column to a pair's ``mem_rdata`` in
  the south band, 1,289 um apart and routed over 4,678 um (-0.845 ns; the
  sequencer-to-SRAM class read -0.285 ns). Global route had read them
  within its margin, so the detailed route's detours made the difference,
  as in earlier runs (route-06: 0.59 ns between the two).
- The finish ECO's incremental global route failed on congestion after the
  ECO had moved and added 861 cells; where the congestion lies was not
  read, since the stage ended without a database.

What follows
------------

A run of this RTL on 8 threads throughout, with the finish ECO's global
route read at the point where it failed (the congestion report of the
ECO's session) before any setting is changed.
