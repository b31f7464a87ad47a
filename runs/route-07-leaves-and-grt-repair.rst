route-07: clock leaves, SRAM output buffers and setup repair on the global routes
==================================================================================

Flow of commit 21b348d (8 threads), from the clock tree on; placement is
route-05's. It answers three misses of route-06's partial sign-off and the
setup that its ECO lost.

Causes
------

- Clock slew at typical (12 pins, 221.9 ps). The tree builder puts its last
  buffers at the points of its H-tree and hangs sink clusters on them
  afterwards. Around the SRAM columns a third of the 1,966 leaf buffers
  stood more than 150 um from a sink (worst 847 um, pair 2's ``read_q[19]``
  driven from 550 um away).
- pclk root fanout 16. For 90 sinks the tree builder made one level of 16
  buffers under the root.
- SRAM output capacitance (68.4 fF against 64). Pair 3's timeline
  ``A_DOUT[6]`` drove one buffer 300 um away. 117 of the 704 connected
  outputs had their only load more than 100 um from the pin.
- Setup. The tree stage repairs on placement estimates, and the repeaters
  on long nets come after it, so global route read -1.160 ns (TNS -143.6)
  and the routed wires -1.745 ns. The ECO's sizing then had to do all of it,
  and the reroute of the whole block lost 0.37 ns.
- SRAM clock leads of up to 1.9 ns, because each SRAM took the earliest
  trunk tap. A lead beyond the 0.85 ns needed for the SRAM input hold only
  takes time from the paths into the SRAM.

Fixes
-----

- ``leaf_place.tcl`` after the tree: each leaf buffer with a sink beyond
  100 um moves to its sinks' centroid, and only the moved buffers are
  legalized (757); a register sink still beyond 400 um of its clock buffer
  gets a buffer of its own beside that buffer, on the parent's net, so its
  depth stays (11); the pclk root's 16 loads are split over 2 buffers.
- ``sram_outputs.tcl``: an output whose load lies beyond 100 um gets that
  load beside the pin, by moving a buffer load (51) or adding a ``buf_4``
  (66).
- ``sram_clock.tcl``: the latest tap that still leads by the target, and
  ``buf_4`` delay stages at the branch's end where even that leads by more.
- ``grt_post.tcl``: setup repair on the global routes with a 0.5 ns margin,
  after the repeaters on long nets.
- ``eco.tcl``: setup margin 0.4 ns, slew repair by sizing (a buffer where
  the driver has no larger size), antenna rounds only while antenna
  violations are left, with a 10% ratio margin.

Figures
-------

.. code-block:: text

   tree stage: setup +0.043 ns, hold +0.041 ns (route-06: -0.118, +0.041);
       hold buffers 296; clk spread 1.111 ns at slow (1.078)
   SRAM leads at slow 1.012 to 1.345 ns (route-06: 1.079 to about 1.9)
   global route: overflow 0; 1,900 repeaters on long nets; setup repair
       544 cells upsized, 121 buffers; setup -0.029 ns, TNS -0.058 ns
       (route-06: -1.160, TNS -143.6); hold -0.184 slow, -0.158 fast
   stage-5 route: 45,210, 15,807, 14,867, 1,258, 308, 217, 81 violations
       (route-06 ended at 485)
   ECO, extracted: before -0.382 ns (TNS -1.34; route-06 -1.745)
       slew sizing: 132 pins over 1.08 ns, 21 drivers resized, 33 buffered
       setup sizing: 90 upsized, 40 pin swaps, -0.055 ns left at pair 3's
       timeline A_WEN; hold: 10 buffers; 30 rebuffer cells in chains removed
       route: 45,381 ... 5 after 10 iterations; antenna nets 122, 4, 0 over
       three rounds; 9 router violations at the end
       after: setup -0.180 ns (TNS -0.266), hold +0.129 slow, +0.031 fast

Partial sign-off of route-07's final database (excerpt in
``signoff-route-07-partial.txt``; LVS in a run of its own):

.. list-table::
   :header-rows: 1

   * - Check
     - route-06
     - route-07
   * - antenna
     - 1 net (203.95)
     - pass
   * - clocks (typical clock slew)
     - 12 pins over 150 ps
     - pass
   * - electrical
     - 98 slew pins, 1 capacitance pin, pclk root fanout 16
     - 13 slew pins (worst an SRAM ``A_DIN`` at 0.737 ns against its
       0.5952 ns limit, and 1.282 ns on a sequencer pin); capacitance and
       fanout pass
   * - setup at slow
     - -0.457 ns, 13 endpoints, TNS -1.81
     - -0.180 ns, 3 endpoints, TNS -0.266
   * - hold
     - pass
     - pass (+0.031 ns fast)
   * - routing
     - pass
     - 2 Metal2 spacing errors between the root net of pair 0 channel 1's
       head clock gate, which has the tree's non-default rule, and a
       signal net (x 953 um, y 1344 um)
   * - lvs
     - pass
     - pass (538 s)

The worst setup path runs from pair 3 channel 0's ``running`` register
through 17 cells to the timeline SRAM's ``A_WEN``. On it a ``nor3_2`` and a
``nand4_1``, both the largest cells of their kind, drive 78 and 53 fF of
wire to the first repeater of their nets (0.64 and 0.83 ns). Sizing cannot
help them, and the ECO did not buffer. Run route-08 takes the ECO again on
route-07's routed database with buffers beside such drivers, buffers beside
SRAM inputs over 0.9 of their limit, and the non-default rules taken off
before the reroute.

DRC and the own checks were not run on route-07.
