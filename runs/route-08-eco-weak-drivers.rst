route-08: the ECO again on route-07's routed database
=====================================================

Flow of commit 3484956 (8 threads). Only the finish stage ran: route-07's
detailed route was current. The ECO gained three steps over route-07's:

- a buffer beside each driver on a path under the setup margin whose output
  slew exceeds 0.5 ns and which has no larger cell (4 buffered),
- a buffer beside each SRAM input over 0.9 of its 0.5952 ns limit,
- the tree's non-default rules taken off every net before the reroute
  (352 nets), against route-07's two Metal2 spacing errors next to such a
  net.

.. code-block:: text

   ECO: slew sizing 21 resized, 33 buffered; weak drivers 4 buffered;
        hold 10 buffers; 156 cells added, resized or moved
   route: 37,671 ... 14 after 8 iterations, 0 after 10; antenna nets 106,
        6, 0 over three rounds; 0 router violations at the end
   after (extracted): setup +0.052 ns, hold -0.020 ns slow, -0.056 ns fast

Partial sign-off (excerpt in ``signoff-route-08-partial.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - route-07
     - route-08
   * - setup at slow
     - -0.180 ns, 3 endpoints
     - +0.052 ns, met
   * - hold
     - pass (+0.031 ns fast)
     - -0.056 ns fast, -0.046 typical, -0.020 slow: six scan shift paths,
       a flop's Q wired straight to the next flop's SCD with its capture
       clock 0.42 ns late, in both modes
   * - routing
     - 2 Metal2 spacing errors
     - pass
   * - antenna
     - pass
     - pass
   * - electrical
     - 13 slew pins
     - 11 slew pins (worst 1.344 ns, pair 2 channel 0's playback)
   * - clocks
     - pass
     - port registers' skew 0.527 ns against 0.5 (11 of 274), clock skew
       1.241 ns (route-07: 0.953)

Without the non-default rules the rerouted clock nets came out slower and
more uneven: the mean clk arrival rose from 2.724 to 2.766 ns at slow and
the register spread from 0.953 to 1.241 ns, which took the ingress port
registers past the port skew limit and opened the scan shift paths' hold.
The hold repair's 0.04 ns margin did not cover the reroute either. Run
route-09 keeps the rules and repairs hold with a 0.1 ns margin.
