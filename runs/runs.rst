Runs
====

Every run that decided something, newest last. Slacks are ``func`` setup at
the slow corner with the functional SDC (5% derates, 210 ps uncertainty),
from the flow's timing report of the stage database. Hold at placement is
with ideal clocks and means little before the tree. Area is standard-cell
area without the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 14 10

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - `place-01 <place-01-eight-channels.rst>`_
     - place
     - -0.294
     - -0.314
     - not read
     - not run
     - not run
     - 706,440 (synth)
     - 8006664
   * - `place-02 <place-02-decision-regions.rst>`_
     - place
     - -0.178
     - -0.226
     - not read
     - not run
     - not run
     - 706,440 (synth)
     - 8006664
   * - `place-03 <place-03-seven-channels.rst>`_
     - place
     - -0.010
     - -0.011
     - -0.18
     - not run
     - not run
     - 628,185 (synth)
     - 1cd0535
   * - `place-04 <place-04-shared-ties.rst>`_
     - place
     - -0.017
     - -0.027
     - not read
     - not run
     - not run
     - 709,987 (synth)
     - 81d13a1
   * - `cts-01 <cts-01-early-sram-clock.rst>`_
     - cts
     - -0.179
     - -0.679
     - +0.039
     - not run
     - not run
     - 709,987 (synth)
     - 81d13a1
   * - `grt-01 <grt-01-strip-congestion.rst>`_
     - global route
     - not read
     - not read
     - not read
     - not converging
     - not run
     - 709,987 (synth)
     - 81d13a1
   * - `grt-02 <grt-02-channel-zero-overflow.rst>`_
     - global route
     - -6.974
     - -4,541.8
     - -1.427
     - 0
     - not run
     - 709,987 (synth)
     - 8c10079 + flow changes
   * - `grt-03 <grt-03-bands-and-trunk.rst>`_
     - global route
     - -1.261
     - -159.9
     - -0.647
     - 0
     - not run
     - 709,987 (synth)
     - c099ce7
   * - `grt-04 <grt-04-trunk-east-repair.rst>`_
     - global route
     - -3.914
     - -1,980.3
     - -2.826
     - 0
     - not run
     - 687,888 (synth)
     - 2fcfc81 (trunk east, not kept)
   * - `route-01 <route-01-first-routed.rst>`_
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 79 after 8 iterations (first attempt)
     - 687,888 (synth)
     - d221bbf
   * - `grt-05 <grt-05-pin-corners.rst>`_
     - global route
     - not read
     - not read
     - not read
     - 12
     - not run
     - 687,888 (synth)
     - 28b24a8 + rows cut at SRAM corners (not kept)
   * - `route-02 <route-02-eco.rst>`_
     - routed, ECO, sign-off
     - -0.692 (sign-off)
     - -33.1 (sign-off)
     - passes (sign-off)
     - 0
     - 189 router markers, 64 shorts at sign-off, 18 M2.b in the GDS
     - 1,044,349 (routed)
     - bbb355a
   * - `route-03 <route-03-core-and-slew.rst>`_
     - routed, ECO, sign-off
     - -0.187 (sign-off)
     - -1.19 (sign-off)
     - passes (sign-off)
     - 0
     - 388 router markers after the ECO; 108 shorts at sign-off, 39 spacing errors in the GDS
     - 1,050,389 (tree stage)
     - 98f9a9f
   * - `grt-06 <grt-06-corner-capacity.rst>`_
     - global route
     - not read
     - not read
     - not read
     - 6
     - not run
     - as route-03
     - 98f9a9f + capacity lowered at SRAM corners (not kept)
   * - `route-04 <route-04-eco-and-straps.rst>`_ A
     - ECO on route-03's routed database
     - -0.229 (sign-off, partial run)
     - -1.58 (sign-off, partial run)
     - +0.037 fast (flow)
     - 0
     - 108 router markers; 29 shorts at sign-off
     - as route-03
     - de3db02
   * - `route-04 <route-04-eco-and-straps.rst>`_ B
     - floorplan to the ECO
     - -0.577 (global route)
     - -130.5 (global route)
     - -0.198 fast (global route)
     - 0
     - 63 after detailed route; ECO see record
     - not read
     - de3db02
   * - `rc-01 <rc-01-signoff-parasitics.rst>`_
     - extraction of route-03's final database
     - -0.187 (flow, equal to sign-off)
     - not read
     - +0.016 fast (flow, equal to sign-off)
     - not run
     - not run
     - as route-03
     - c03796a
   * - `route-05 <route-05-edge-channels.rst>`_
     - floorplan to detailed route (stopped before the ECO)
     - -1.965 (global route)
     - -256.6 (global route)
     - -0.229 fast (global route)
     - 0
     - 408 after detailed route, none at the west column's edge
     - not read
     - c03796a without the column taps
   * - `cts-02 <cts-02-column-taps.rst>`_
     - clock tree
     - -0.118 (tree stage)
     - -0.168 (tree stage)
     - +0.041 fast (tree stage)
     - not run
     - not run
     - 1,068,792 (tree stage)
     - c03796a
   * - `route-06 <route-06-column-taps.rst>`_
     - routed, ECO, partial sign-off
     - -0.457 (sign-off, partial run; flow equal)
     - -1.81 (sign-off, partial run)
     - +0.028 fast (sign-off, partial run)
     - 0
     - 18 router markers after the ECO; sign-off routing passes; DRC not run
     - 1,068,792 (tree stage)
     - c03796a
   * - `route-07 <route-07-leaves-and-grt-repair.rst>`_
     - routed, ECO, partial sign-off
     - -0.180 (sign-off, partial run; flow equal)
     - -0.266 (sign-off, partial run)
     - +0.031 fast (sign-off, partial run)
     - 0
     - 9 router markers after the ECO; sign-off routing 2 Metal2 spacing; DRC not run
     - not read
     - 21b348d
   * - `route-08 <route-08-eco-weak-drivers.rst>`_
     - ECO on route-07's route, partial sign-off
     - +0.052 (sign-off, partial run)
     - 0 (sign-off, partial run)
     - -0.056 fast (sign-off, partial run)
     - 0
     - 0 router markers; sign-off routing passes; DRC not run
     - not read
     - 3484956
   * - `route-09 <route-09-slew-and-hold-margins.rst>`_
     - ECO on route-07's route, whole sign-off
     - +0.004 (sign-off)
     - 0 (sign-off)
     - +0.087 fast (sign-off)
     - 0
     - 26 router markers; sign-off routing passes
     - 1,123,224 (routed database)
     - b8d3ee9
   * - `route-10 <route-10-touch-up.rst>`_
     - route-09's ECO and a touch-up, whole sign-off: SIGNOFF PASS
     - +0.005 (sign-off)
     - 0 (sign-off)
     - +0.085 fast (sign-off)
     - 0
     - 0 router markers; sign-off routing, LVS and DRC pass
     - 1,124,800 (sign-off's cell area)
     - af48433
   * - `eco-01 <eco-01-second-stepping.rst>`_
     - second stepping ECO on route-10, unfinished (round 1 antenna pass)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 6 router violations after 30 iterations, 15 shorts and 1 antenna net after the first antenna pass
     - not read
     - d25391d
   * - `eco-02 <eco-02-second-stepping.rst>`_
     - second stepping ECO on route-10 (two rounds), whole sign-off: SIGNOFF PASS
     - +0.151 (sign-off)
     - 0 (sign-off)
     - +0.061 fast with 60 ps uncertainty (sign-off)
     - 0
     - 0 router violations; sign-off routing, LVS and DRC pass
     - 1,132,130 (sign-off's cell area)
     - 59724f8
   * - `release-1.0 <release-1.0.rst>`_
     - make signoff from a clean checkout: base and ECO SIGNOFF PASS
     - +0.005 base, +0.151 ECO (sign-off)
     - 0 (sign-off)
     - +0.085 base, +0.061 ECO fast (sign-off)
     - 0
     - sign-off routing, LVS and DRC pass on both
     - as route-10 and eco-02 (databases equal byte for byte)
     - 7f5b1d8
   * - `release-1.0-check <release-1.0-check.rst>`_
     - rebuild of release 1.0 for its checksums, and the ECO without its congestion report
     - as release-1.0 (not extracted)
     - as release-1.0
     - as release-1.0
     - 0
     - ECO without the report: database equal byte for byte
     - as route-10 and eco-02
     - 58b9fbb, ECO a5961d7
   * - `ch8-route-01 <ch8-route-01-first-flow.rst>`_
     - derivative, routed; stopped in the finish stage
     - -0.338 (routed, extracted)
     - -1.916 (routed, extracted)
     - -0.011 fast (before the finish stage)
     - 0
     - 44 after detailed route
     - not read
     - 8b4ccbe
   * - `ch8-route-02 <ch8-route-02-column-taps.rst>`_
     - derivative, global route; stopped in detailed route
     - -0.386 (global route)
     - -1.108 (global route)
     - -0.117 slow (global route)
     - 0
     - not run
     - not read
     - 2abc129 without the datapath fire counters
   * - `ch8-route-03 <ch8-route-03-datapath-counters.rst>`_
     - derivative, routed, finish-stage ECO
     - +0.137 after the finish stage's ECO (flow, extracted; -0.591 before it); sign-off +0.136
     - 0 (flow, extracted)
     - +0.085 fast (flow, extracted); sign-off +0.083
     - 0
     - 86 after detailed route; after the touch-up 0 and 1 antenna net; sign-off without DRC: 25 pass, antenna and port skew (0.514 ns) fail
     - 1,280,203 (sign-off)
     - 2abc129
   * - `ch8-route-04 <ch8-route-04-port-clocks.rst>`_
     - derivative, final: port registers' clock buffers, antenna buffers (none needed)
     - +0.143 (flow, extracted; sign-off +0.143)
     - 0
     - +0.088 fast (flow, extracted; sign-off +0.088)
     - 0
     - 0 after the ECO and the touch-up; antenna nets 0; sign-off: 29 checks pass, DRC in 4,163 s; record not yet written
     - 1,280,342 (sign-off)
     - abd8e6b
   * - `release-1.0-check-2 <release-1.0-check-2.rst>`_
     - seven-channel route and finish stage after the derivative's finish-stage options
     - as release-1.0 (not extracted)
     - as release-1.0
     - as release-1.0
     - 0
     - 5_route.odb, 6_final.odb and GDS equal to release 1.0's checksums
     - as route-10
     - abd8e6b
   * - `ch8-eco-01 <ch8-eco-01-second-stepping.rst>`_
     - derivative's second stepping, 4 threads; stopped in its first round
     - not reached
     - not reached
     - not reached
     - 0
     - first round's route: 25,078 at iteration 0, 30 from the 13th, 2 after the 30th; clean-up of 4 nets stopped
     - not read
     - 0c1ef7e
   * - `ch8-eco-02 <ch8-eco-02-eight-threads.rst>`_
     - derivative's second stepping, 8 threads; stopped in its first round's clean-up
     - not reached
     - not reached
     - not reached
     - 0 after a 39-minute incremental global route (2,392 nets in four passes)
     - first round's route as ch8-eco-01 (2 after the 30th iteration, in 52 min); clean-up of 4 nets at 5 after 21 iterations
     - not read
     - 4490745
   * - `ch8-eco-03 <ch8-eco-03-first-pass-guides.rst>`_
     - derivative's second stepping, 8 threads: first-pass guides, congested guides unmarked; 43 min
     - +0.135 (ECO, extracted; sign-off +0.135)
     - 0
     - +0.042 fast at 60 ps (ECO, extracted; sign-off +0.042)
     - first pass kept (allowed)
     - 0 in every route; antenna nets 0; sign-off: SIGNOFF PASS, 30 checks, DRC in 4,696 s; 1.183% touched
     - 1,289,048 (sign-off)
     - e75eece
   * - `release-1.0-check-3 <release-1.0-check-3.rst>`_
     - seven-channel ECO after the derivative's route options
     - as eco-02
     - as eco-02
     - as eco-02
     - as eco-02
     - 6_final.odb, .def and GDS equal to release 1.0's ECO checksums
     - as eco-02
     - e75eece
   * - `clock-balance-01 <clock-balance-01.rst>`_
     - both sizes' final databases: the west column's clock shifted to the other columns' mean in the timing graph only (a probe)
     - +0.005 -> -0.335 base, +0.143 -> -0.218 derivative (shifted, extracted)
     - not read
     - slow +0.213 -> -0.127 base, +0.198 -> -0.074 derivative (shifted)
     - as route-10 and ch8-route-04
     - databases unchanged
     - as route-10 and ch8-route-04
     - 4ad03d4
   * - `release-1.1 <release-1.1.rst>`_
     - make signoff CHANNELS=8 from a clean checkout: derivative's base and ECO SIGNOFF PASS; release runs of both pass
     - +0.143 base, +0.135 ECO (sign-off)
     - 0 (sign-off)
     - +0.088 base, +0.042 ECO fast (sign-off)
     - 0
     - sign-off routing, LVS and DRC pass on both
     - as ch8-route-04 and ch8-eco-03 (databases equal byte for byte)
     - e5e00f3
   * - `fetch-01 <fetch-01-queue-area.rst>`_
     - synthesis and floorplan of repair trials for the late branch row: eight queue places, five with scout reads, the SRAM cone's reset in the D logic or through the reset pins
     - not run
     - not run
     - not run
     - not run
     - not run
     - floorplan cells 899,946 (chosen) against 898,641 before; eight places 961,048 (die 3,914,500 um2, over the limit)
     - a6d88a8
   * - `fetch-02 <fetch-02-rule.rst>`_
     - bench at both sizes under five versions of the fetch rule (fetchrate run, extra seeds)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as fetch-01
     - c16cc53
   * - `route-11 <route-11.rst>`_
     - repaired RTL, base flow to GDS, whole sign-off: SIGNOFF FAIL on clocks (port skew 0.527 ns against 0.5 ns)
     - +0.173 (flow's own after the touch-up; sign-off slack check passes)
     - 0
     - +0.001 fast (flow's own; sign-off slack check passes)
     - 0
     - 0 router violations; sign-off routing and LVS pass
     - 1,078,265 (tree stage)
     - a26a7f9
   * - `ch8-route-05 <ch8-route-05.rst>`_
     - repaired RTL, derivative's flow to GDS, partial sign-off (slack, corners, clocks, electrical, antenna, routing, parasitics): all pass
     - +0.209 (sign-off, partial run)
     - 0 (sign-off, partial run)
     - +0.085 fast (sign-off, partial run)
     - 0
     - 0 router violations; sign-off routing passes; DRC and LVS not run
     - not read
     - a26a7f9
   * - `fetch-03 <fetch-03-scouted-marker.rst>`_
     - bench at both sizes on six versions of a scouted row's marker without a read, and two of the SRAM access enable
     - not run
     - not run
     - not run
     - not run
     - not run
     - floorplan cells 899,238 (version 6) against 907,694 (version 5, over the die limit)
     - c015613
   * - `route-12 <route-12.rst>`_
     - base flow to GDS of the marker without a read and the SRAM access enable, whole sign-off
     - -0.230 (flow's own after the touch-up; sign-off -0.230, 7 endpoints at timeline SRAM inputs)
     - -0.899 (sign-off)
     - +0.054 fast (flow's own)
     - 0
     - 0 router violations; sign-off routing and LVS pass
     - not read
     - c015613
   * - `ch8-route-06 <ch8-route-06.rst>`_
     - derivative's flow of route-12's RTL, clock tree legalized with the region clamp; stopped in the finish ECO
     - -0.786 (finish ECO, before)
     - not read
     - -0.063 fast (finish ECO, before)
     - 0
     - 54 router violations after the detailed route
     - not read
     - 535b1de
   * - `route-13 <route-13.rst>`_
     - trial: base flow of the fetch request's restructure (2 threads to global route, 8 after); the finish ECO's global route failed (GRT-0232)
     - -0.845 (finish ECO, before; global route -0.202)
     - not read
     - -0.032 fast (finish ECO, before)
     - 0
     - 96 router violations after the detailed route
     - not read
     - ecd2ea0
   * - `route-14 <route-14.rst>`_
     - base flow to GDS of the fetch request's restructure, the finish stage split, touch-up rounds on the final wires; whole sign-off
     - +0.186 (sign-off; flow's own after the touch-up +0.057 on the flow SDC)
     - 0 (sign-off)
     - +0.067 fast (sign-off)
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 1,135,196 (sign-off)
     - ecd2ea0
   * - `ch8-route-07 <ch8-route-07.rst>`_
     - derivative's flow of route-14's RTL on 7 threads; sign-off of its first final database stopped after electrical failed on a clock-tree dummy load
     - +0.023 (flow's own after the touch-up, flow SDC; sign-off slack passed)
     - not read
     - +0.054 fast (flow's own)
     - 0
     - 0 router violations after the touch-up; DRC not run
     - not read
     - ecd2ea0
   * - `eco-03 <eco-03.rst>`_
     - second stepping ECO on route-14 (three rounds); slew rule missed on one held clock net that the detailed router routed again, and on four APB pins at 0.81 ns; sign-off not run
     - +0.148 (ECO's own extraction)
     - not read
     - +0.040 fast with 60 ps uncertainty (ECO's own)
     - 0
     - DRC not run
     - not read
     - b1ca4c9
   * - `ch8-eco-04 <ch8-eco-04.rst>`_
     - derivative's second stepping ECO on ch8-route-07 (three rounds), every rule met on its own extraction; whole sign-off cut off with DRC running (25 checks ended, none failed)
     - +0.059 (ECO's own extraction)
     - not read
     - +0.042 fast with 60 ps uncertainty (ECO's own)
     - 0
     - DRC not ended
     - not read
     - b1ca4c9
   * - `route-15 <route-15.rst>`_
     - base flow of commit 7bfb1c4 from an empty build folder: route-14's final database byte for byte; whole sign-off from the checkout: SIGNOFF PASS
     - +0.186 (sign-off)
     - 0 (sign-off)
     - +0.067 fast (sign-off)
     - 0
     - 0 router violations; sign-off routing, LVS and DRC pass
     - 1,135,200 (sign-off)
     - 7bfb1c4
   * - `eco-04 <eco-04.rst>`_
     - second stepping ECO on route-15 (four rounds), clock guides widened and wires compared: slew, hold and setup met, 206 clock nets' wires differ; whole sign-off: 30 checks pass, record fails against release 1.0's row
     - +0.183 (ECO's own extraction)
     - 0
     - +0.042 fast with 60 ps uncertainty (ECO's own)
     - 0
     - 0 router violations; sign-off routing, LVS and DRC pass
     - not read
     - 7bfb1c4
   * - `ch8-route-08 <ch8-route-08.rst>`_
     - derivative's flow of commit 7bfb1c4 from an empty build folder: ch8-route-07's third final database byte for byte; whole sign-off from the checkout: SIGNOFF PASS (record written)
     - +0.017 (sign-off)
     - 0 (sign-off)
     - +0.060 fast (sign-off)
     - 0
     - 0 router violations; sign-off routing, LVS and DRC pass
     - 1,287,300 (sign-off)
     - 7bfb1c4
   * - `route-16 <route-16.rst>`_
     - base flow of commit 096cf9c from an empty build folder: route-15's final database and GDS byte for byte (route-15's sign-off stands for it)
     - +0.186 (route-15's sign-off)
     - 0 (route-15's sign-off)
     - +0.067 fast (route-15's sign-off)
     - 0
     - 0 router violations
     - 1,135,200 (route-15's sign-off)
     - 096cf9c
   * - `eco-05 <eco-05.rst>`_
     - second stepping ECO of commit 096cf9c on route-16, with the clock wire mend: round 1 ended with 0 clock nets differing and the checker clean after each route; stopped in round 2 by the session's end, no database
     - +0.020 after round 1 (ECO's own extraction)
     - 0
     - +0.043 fast with 60 ps uncertainty, after round 1 (ECO's own)
     - 0
     - router and checker 0 after round 1's routes; DRC not run
     - not read
     - 096cf9c
