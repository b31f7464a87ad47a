route-03: core sized for the floorplan database, slew repair on the global routes
===================================================================================

Flow of commit 98f9a9f from the floorplan to GDS, 8 threads, RTL of
``08b5358``. Changes against route-02, each from a figure of route-02's
sign-off:

- Core size: the floorplan database held 58.25% against the 52% target,
  because the core was sized from the synthesized cells while the floorplan
  swaps every flop for its scan twin (+140,289 um2) and gives each constant
  pin a tie cell (9,763 tied pins). ``floorplan_size.tcl`` now counts both.
  The core grows from 2222.9 x 1485.5 um to 2355.8 x 1572.5 um; the
  datapath column takes the extra width (463.5 to 596.5 um), the strips the
  extra height (about 131 to 153 um).
- Slew: sign-off found 2,499 pins over 1.2 ns at slow, most on flop outputs
  whose loads lie beyond an SRAM row (playback read data, the pairs' APB
  read data), because the repair before routing read placement estimates.
  ``grt_post.tcl`` now runs ``repair_design`` on the global routes, with
  20% slew and capacitance margins, inside an incremental global route.
- Port skew: chain 0 began at a sequencer flop at the foot of the clock
  trunk, 0.590 ns before the port registers' mean clock arrival. Each clk
  chain now begins at an input register of its slab (chain 6's slab has
  none and begins at its first row, FLW-0953).
- ECO: the extraction was scaled with ``adjust_rc`` (1.12 at slow, 0.88 at
  fast) to match sign-off's corners, and one round of antenna repair and
  routing follows the ECO's route.

Floorplan and placement
-----------------------

.. code-block:: text

   Core 2355.84 x 1572.48 um from 898641 um2 of cells and 1024986 um2 of SRAM
   utilization at the floorplan 51.93% (make check-floorplan: ok)
   Columns: west 160.3, timeline 814.6, waveform 784.5, datapath 596.5 um wide
   placement estimate: setup -0.059 ns, TNS -0.143 ns
   chains 1367, 1368, 1367, 1370, 1368, 1368, 1367 (clk), 90 (pclk)

Clock tree
----------

After the tree stage's repair: setup +0.009 ns, hold +0.174 / +0.003 ns;
47,456 cells, 1,050,389 um2; hold buffers 595 (0.93%). The clk register
skew at slow rose to 1.046 ns (insertion 2.317 to 3.363 ns, mean 2.692),
against 0.683 ns in route-02 on the smaller core: the latest registers are
the gated prefetch words of pair 1, channel 0 (3.36 ns). SRAM clock lead
1.167 ns or more at slow, 0.555 ns or more at fast.

Global route
------------

.. code-block:: text

   [INFO RSZ-0034] Found 388 slew violations.
   [INFO RSZ-0036] Found 25 capacitance violations.
   [INFO RSZ-0039] Resized 230 instances.
   [INFO RSZ-0038] Inserted 217 buffers in 226 nets.
   Total overflow 0
   setup_slow_wns -0.688   setup_slow_tns -38.528
   hold_slow_wns  -0.090   hold_fast_wns  -0.299

Route-02 read setup -1.132 ns at this stage.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37685.    (first pass)
   13812, 12578, 1292, 322, 198, then
   [INFO DRT-0199]   Number of violations = 97.       (last of six iterations)

Against 243 at the end in route-02. The 97 stand in three places: the west
column's edge beside the timeline SRAMs of bands 1 and 2 (x 100 to 200 um)
and the east corner of band 1's upper waveform SRAM (x 1750 to 1800 um).

ECO
---

.. code-block:: text

   before the ECO (scaled extraction): setup -1.256 ns, TNS -218.5 ns
   setup repair: 314 resized, 55 pin swaps; hold repair: 5 buffers
   ECO route: 38,158, 13,753, 13,064, 1,365, 440, 230, 106 violations
   antenna: 155 nets, 396 diodes; route again: 11,772, 2,039, 1,789, 771, 578, 448, 388
   after the ECO (scaled extraction): setup -1.082 ns, hold +0.135 / +0.028 ns
   antenna nets after the round: 19

The antenna round cut the antenna nets from 155 to 19, and raised the
router's violations from 106 to 388; they were still falling at the last
iteration. The final report (one nominal extraction) read setup +0.009 ns
and hold +0.174 / +0.003 ns.

The scaled extraction was wrong. On route-03's final database, one nominal
extraction read setup -0.027 ns; scaling ground and coupling capacitance by
1.12 read -0.502 ns, ground alone -0.249 ns, while sign-off read -0.187 ns.
Two scaled extractions in one session (slow, then fast) read -1.082 ns. The
ECO's setup repair thus chased paths that sign-off passes (see route-04 for
the change that followed).

Sign-off
--------

Whole run, both modes, ``runs/signoff-route-03.txt``:

.. code-block:: text

   slack       setup -0.187 ns at slow, 15 endpoints, TNS -1.19 ns
               (route-02: -0.692 ns, 257 endpoints); worst path
               g_pair[2].u_pair/read_q[62] to the timeline SRAM's A_WEN
   electrical  783 slew pins and 8 capacitance pins at slow
               (route-02: 2,499 and 41)
   antenna     19 nets (route-02: 153)
   clocks      port skew passes (route-02: 0.590 ns)
   routing     sign-off's checks: 54 Metal2, 70 Metal3, 53 Metal4 shorts and
               55 spacing errors, most of them against VDD at x 156 to 158 um
   lvs         29 shorts, among them signal nets shorted to VDD
   drc         39 spacing errors: M2.b 29, M4.b 7, M3.b 2, M5.b 1 (6,856 s)

The shorts against VDD lie under the TopMetal1 VDD strap that stands 13 um
west of the timeline SRAMs' edge (x 157.2 um): its via stacks to the
Metal1 rails block Metal2 to Metal4 at every row, in the corner where the
west column's nets turn into the strips. The strap at 1782.6 um stands 13
um east of the waveform SRAMs' edge, at the strips' east mouths, in the
same way.
