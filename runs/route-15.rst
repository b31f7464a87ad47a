route-15: the base flow of commit 7bfb1c4, rebuilt from an empty build folder
==============================================================================

The base layout of the RTL of commit ``ecd2ea0`` (unchanged since), ``make
final`` of commit ``7bfb1c4`` on a clean clone, 8 threads, from an empty
build folder (the machine had been replaced, and every earlier database
was gone). The derivative's flow ran beside it on 7 threads (run
ch8-route-08). An earlier start of this run, on the same commit, was cut
off when its machine was replaced; nothing of it is kept.

Synthesis to 22:33, clock tree 22:38, global route 22:57, detailed route
23:29, finish ECO 00:29, final stage (three touch-up rounds, final report,
GDS) 01:10; 2 h 49 min in all, from 22:21.

Repeatability
-------------

- ``3_5_place_dp.odb``: SHA-1 ``f1ab5b95...``, as route-13 and route-14.
- ``5_1_grt.odb``: SHA-1 ``816f1956...`` where route-14 wrote
  ``1a93d3da...``. The global route database differs from run to run in
  this size as well (seen before only in the derivative).
- ``5_2_route.odb``: SHA-1 ``ebb56a0d...``, 96 router violations and 117
  antenna nets, as route-14. The difference of the global route does not
  reach the detailed route.
- ``6_1_eco.odb`` (finish ECO): ORFS's SHA-1 ``ff4b79a9...``, the same as
  the ECO database of route-14 that was taken as its ``6_1_eco.odb``.
- Final stage with the touch-up of commit ``b1ca4c9`` (pin swaps may be
  left out, the base keeps them): ``6_final.odb`` SHA-256 ``31fb9bd8...``
  and ``6_final.gds`` ``0d521257...`` (199 date records zeroed;
  ``scripts/db_checksums.py``), the same as route-14's with the touch-ups
  of commits ``12751d2`` and ``601a221``. The picture
  ``runs/layout_route14.png`` therefore shows this GDS.

Result
------

.. code-block:: text

   stage                    setup slow      hold slow       hold fast       other
   touch-up round 1         -0.459 ns       +0.113 ns       +0.050 ns       before; 25 cells changed
   touch-up round 2         +0.017 ns       +0.110 ns       +0.050 ns       before; 2 cells changed
   touch-up round 3         +0.045 ns       +0.111 ns       +0.049 ns       before
   touch-up, after          +0.057 ns       +0.112 ns       +0.052 ns       0 router violations, 0 antenna nets
   final report             +0.408 ns       +0.197 ns       +0.063 ns       functional SDC

The touch-up's figures are on the flow SDC (both modes' paths, test mode
free), read from ``6_touch_up.txt``; the final report's from
``6_final_timing.txt``. Every figure equals route-14's.

Sign-off
--------

Whole ``signoff run signoff/naivasha_qff.toml -j 3`` from the checkout,
with the locked limits beside it (01:18 to 02:34, beside the ECO and the
derivative's final stage; ``runs/signoff-route-15.txt``): SIGNOFF PASS,
30 checks passed, ``lock`` and ``record`` among them; ``frozen``,
``rebuilt``, ``levels`` and ``faults`` not applicable. DRC took 4,448 s
(density not checked by the sign-off).

.. code-block:: text

   setup_slack_ns=0.18601 hold_slack_ns=0.067194 power_mw=93.921
   cell_area_um2=1.1352e+06 die_area_um2=3.7901e+06 synth_cells=36587
   timed_endpoints=45940 excepted_endpoints=3512

Own checks (``make checks``, 02:46): X-propagation (16 samples, no unknown
control output), scan shift of all eight chains, every target (clocked
reset into the SRAM inputs +4.742 ns setup and +1.807 ns hold at slow;
SRAM clock lead 0.991 ns or more to the earliest register; hold buffers
1.32% of the cell area) and the ECO estimate (0.39%): all pass.
