grt-02: zero overflow, but nets detour around the SRAM rows
============================================================

Changes against grt-01 (flow scripts only, RTL unchanged): a 30 um channel
between the timeline and waveform SRAM columns (west column 160 um, datapath
column 463.5 um), the playback output stage held to the datapath regions,
scan chains ordered in horizontal slabs, SRAM clock branches routed through
the free passages, global-route layer adjustments of 0.25, 0.05, 0 and 0 on
Metal2 to Metal5, clock nets on Metal4 and Metal5, 50 overflow rounds, and
the datapath regions released before global routing.

Global routing converged, and antenna repair left no violation:

.. code-block:: text

   Metal2          462494        147121           31.81%             0 /  0 /  0
   Metal3          712551        326533           45.83%             0 /  0 /  0
   Metal4          640620         53163            8.30%             0 /  0 /  0
   Metal5          747499        171936           23.00%             0 /  0 /  0
   Total          2563164        698753           27.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6167160 um
   [INFO GRT-0012] Found 0 antenna violations.

Timing on the global-route parasitics was far off (flow report
``5_grt_timing.txt``): setup -6.974 ns (TNS -4,541.8 ns) and hold -1.403 ns
at the slow corner, setup -0.946 ns and hold -1.427 ns at the fast corner,
against -0.111 ns and +0.040 ns on the placement estimate after the tree.

Diagnosis, from a separate session that routed the same database again and
listed each net's routed length against its pins' half perimeter:

- Nets of the ingress and the APB slave were routed 10 to 18 times their
  half perimeter (``u_ingress/_0720_``: 1,967 um for 109 um). The placer had
  spread these units from the west column into the band strips, so that
  pins of one net lay on both sides of an SRAM row. The SRAMs block Metal2
  to Metal4, and Metal5, the only layer over them, runs east to west, so
  such a net detours to the nearest passage: the west column, the channel
  or the datapath column.
- Clock tree nets of the stock tree did the same (``clknet_1_0_1_clk_regs``:
  1,871 um for 137 um), because the tree spans the core from one root and
  its wires between bands cross SRAM rows. That gave the hold misses.
- The worst setup paths ran through sequencer nets of 0.3 to 0.4 pF driven by
  single-strength cells, again nets with pins on both sides of an SRAM row.

Not run: repair at global route (it had stopped on GRT-0232 during hold
repair in an earlier attempt), detailed routing.

Next: hold the shared units to the west column, keep pair cells in their own
band, and give the clock a trunk in the channel with one tree per band
(grt-03).
