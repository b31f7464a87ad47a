route-09: the ECO with wider slew and hold margins
==================================================

Flow of commit b8d3ee9 (8 threads), the slew share at 0.75.
Only the finish stage ran, on route-07's detailed route. Against route-08
the tree's non-default rules stay, hold is repaired 0.1 ns beyond the SDC
(was 0.04) and drivers are sized for slew from 0.9 ns (was 1.08 ns), SRAM
inputs from 0.45 ns (was 0.53).

.. code-block:: text

   before the ECO (extracted): setup -0.382 ns, hold +0.059 slow, -0.006 fast
   slew sizing: 828 pins at or over 0.9 ns, 158 drivers resized, 78 buffered
   weak drivers on setup paths: 1 buffered
   setup sizing: 90 upsized; hold: 46 buffers
   route: 47,617 ... 26 after 10 iterations; antenna nets 125, 7, 1, 0
       over three rounds; the router's 26 markers stood through them
   after (extracted): setup +0.004 ns, hold +0.216 slow, +0.087 fast

A sign-off run of slack, electrical and clocks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - route-08
     - route-09
   * - setup at slow
     - +0.052 ns
     - +0.00365 ns, met
   * - hold
     - -0.056 ns fast
     - +0.087 ns fast, met
   * - clocks
     - port skew 0.527 ns
     - pass
   * - electrical
     - 11 slew pins
     - 1 pin: pair 0 channel 1's waveform SRAM ``A_DIN[9]`` at 0.710 ns
       against 0.5952 ns

The one slew pin is on a write-data net whose ``buf_2`` driver stands west
of the SRAM while its other loads lie north and south of it, so the wire
runs round the SRAM. It read 0.737, 0.688 and 0.710 ns after the reroutes
of route-07, route-08 and route-09, and below the ECO's 0.45 ns trigger
before them, so the ECO never buffered it. A fix has to act after the
reroute, or buffer every SRAM input whose net leaves the SRAM's side.

Correction (route-10): the ECO's SRAM-input branch could not have fired at
any level. It told SRAMs by OpenSTA's ``is_macro`` property, which reads 0
for the SRAM instances, so every SRAM input was judged against the core
target of 0.9 ns instead. Whatever the pin read before the reroute, that
branch did not buffer it, and the reason given above does not hold.

The setup margin of +0.004 ns is thin: the reroute took the repair's
result from about -0.055 ns (the same structural path into pair 3's
timeline SRAM) to +0.004 ns here, and to -0.180 ns in route-07.

The whole sign-off run of route-09 is in ``signoff-route-09.txt``.
