ch8-route-01: the derivative's first flow
=========================================

``make final CHANNELS=8`` at commit ``8b4ccbe`` (8 threads): the same
scripts and settings as the released block, at ``N_CH`` = 8. Synthesis gave
41,469 cells (39,644 without ABC's buffers, 10,868 flops, 12 SRAMs). The
floorplan database holds 1,006,983 um2 of cells and 1,118,166 um2 of SRAM,
so the core is 2476.3 x 1651.9 um (51.95%, 1.499:1) and the die 4,180,456
um2 against the locked 4,250,000. The columns come out at 160.3 um (west),
814.6 (timeline with the channel), 784.5 (waveform) and 717.0 um
(datapath); the datapath column takes all of the 122 um of extra width, as
the scripts derive it. Band 3 holds two channels, its new waveform SRAM in
the lower slot, mirrored about x.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - TNS (ns)
     - Other
   * - place (placement estimate)
     - -0.726
     - -98.2
     - base at the same stage -0.492, TNS -47.8
   * - clock tree (after repair)
     - -0.476
     - -1.261
     - clk register spread 1.542 ns at slow (base 1.111)
   * - global route (after repair)
     - -0.466
     - -1.371
     - overflow 0; hold -0.086 slow, -0.123 fast
   * - detailed route (extracted)
     - -0.338
     - -1.916
     - 44 router violations after 6 iterations
   * - finish-stage repair, before its reroute
     - -0.159
     - -0.4
     - RSZ-0062, 64 endpoints left

Every miss from the tree on is in band 3. ``scripts/path_classes.tcl`` on
the routed database (worst 20,000 endpoints, extraction at slow) gives two
failing groups:

.. code-block:: text

   waveform -> timeline   201  -0.338  g_pair[3]...u_sequencer/armed -> g_pair[3]...u_sequencer/fires[2]
   west -> timeline      1212  -0.175  u_apb/command_addr_q[2] -> g_pair[3].u_pair/mem_rdata[31]
   waveform -> datapath  4427   0.727  (read register to output register among them)
   datapath -> datapath  4125   0.641  (broadcast to the receive ranks among them)

Diagnosis
---------

The fire counter of pair 3's channel 0 (``fires``) and the pair's APB read
register (``mem_rdata``) stand at the strip's west end (x 182 and 220 um),
inside the timeline column, but nearer the west column's tap (x 80) than
the timeline column's (x 563). ``cts_pre.tcl`` hangs every sink on the
nearest tap, so they are clocked with the west column (2.105 ns at slow,
extracted), 0.52 ns ahead of the strip register that launches the fire
count (``armed``, 2.629 ns). The launch side crosses the band twice, to the
decision unit in the datapath column and back, through a 16-stage ripple
increment, and timing repair cannot shorten that. The extra datapath width
costs nothing measurable here: the read register to the output register
keeps +0.727 ns and the broadcast paths +0.641 ns.

Fix
---

The run was stopped during the finish stage's reroute, since its repair had
left -0.159 ns. In ch8-route-02 a sink takes the tap of the column that it
stands in (``QFF_CLOCK_TAP_BY_COLUMN`` in ``flow/config_ch8.mk``; the
released block keeps the nearest tap).
