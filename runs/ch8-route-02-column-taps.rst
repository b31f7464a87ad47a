ch8-route-02: clock taps by column
==================================

Run ch8-route-01 missed setup in band 3, where the fire counter and the APB
read register at the strip's west end hung on the west column's tap, about
0.5 ns ahead of the strip registers that feed them. This run gives each
register the tap of the column that it stands in (the SRAM columns' edges
bound the columns), through ``QFF_CLOCK_TAP_BY_COLUMN`` in the derivative's
configuration. A blank line added to the configuration's design section
made the stage stamps rerun synthesis, floorplan and placement from the
same inputs; their databases were not compared with route-01's, which
they replaced. Synthesis gave the same cell count (41,469).

.. code-block:: text

   clk_slow_band_3_timeline registers 368 min 2.587 mean 2.720 max 3.724 spread 1.137
   clk_slow_band_3_west     registers 208 min 2.226 mean 2.242 max 2.500 spread 0.274
   (route-01: band 3 timeline min 2.329, spread 1.417)

.. list-table::
   :header-rows: 1

   * - Stage
     - route-01 setup / TNS (ns)
     - route-02 setup / TNS (ns)
   * - clock tree (after repair)
     - -0.476 / -1.261
     - -0.305 / -3.230
   * - global route (after repair)
     - -0.466 / -1.371
     - -0.386 / -1.108
   * - clk register spread at slow
     - 1.542
     - 1.498

The capture side moved 0.28 ns later, but the fire counter's path of
pair 3, channel 0 still missed by 0.39 ns at global route; at the tree
stage the worst was now channel 1 of pair 0 (-0.305 ns), whose count
crosses band 0 twice, through the decision unit in the datapath column and
back to the strip's west end. The tap only shifts the capture edge; the
path's length is the cause.

.. code-block:: text

   g_pair[3]...u_sequencer/fires[4]/D     required 9.17  arrival 9.55  -0.39
   g_pair[3]...u_sequencer/fires[12]/D    required 9.16  arrival 9.47  -0.31
   g_pair[3].u_pair/mem_rdata[31]/D       required 9.11  arrival 9.13  -0.02

The run was stopped in detailed routing. Run ch8-route-03 keeps the taps by
column and moves the fire counters to their channel's datapath region, next
to the decision unit that increments them.
