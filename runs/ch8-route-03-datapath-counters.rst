ch8-route-03: fire counters in the datapath column
==================================================

``make final CHANNELS=8`` at commit ``2abc129`` (8 threads), from the
floorplan on: ch8-route-02's clock taps by column, and the fire counters'
flops (128, ``QFF_DATAPATH_CELLS``) held to their channel's datapath
region, so that the decision unit's fire and the counter's 16-stage ripple
increment stay in one column. Their other reader, the APB status read,
now crosses the band from the datapath column, and the channel start that
clears them reaches there from the west column too.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-01 setup / TNS (ns)
     - route-03 setup / TNS (ns)
   * - place (placement estimate)
     - -0.726 / -98.2
     - -0.532 / -90.1
   * - clock tree (after repair)
     - -0.476 / -1.261
     - -0.123 / -1.579
   * - global route (after repair)
     - -0.466 / -1.371
     - -0.025 / -0.025
   * - detailed route (extracted)
     - -0.338 / -1.916
     - -0.591 / -10.218
   * - finish-stage repair, before its reroute
     - -0.159 / -0.4
     - +0.086 / 0

At the tree stage the clk registers spread 1.127 ns at slow and 0.538 ns
at fast (route-01: 1.542 and 0.772; base route-10 after routing: 0.955 and
0.411), with 296 hold buffers (0.45% of the cell area). Global routing
ended without overflow, its one miss the APB status read
(``u_apb/response_data_q[26]``, -0.03 ns).

The detailed route left 86 router violations after six iterations and read
much worse than the global routes. By columns, on the routed database
(worst 20,000 endpoints, extracted at slow):

.. code-block:: text

   west -> waveform     1802  -0.591  u_apb/ch_start_req[7] -> g_pair[3]...u_sequencer/play_addr_q[3]
   west -> timeline     1050  -0.458  u_apb/mem_write -> g_pair[3].u_pair/mem_rdata[20]
   waveform -> waveform 3389  -0.366  g_pair[2]...u_sequencer/running -> ...u_sequencer/play_addr_q[7]
   sequencer to SRAM      65  -0.321  g_pair[3]...u_sequencer/running -> ...u_wave/u_macro/A_ADDR[5]
   datapath -> datapath 4291  +0.148  (the fire counters now among them)
   read register to the output stage  +5.048

The fire counters are no longer among the misses. The new worst paths are
the channel start and the APB paths into band 3 and the sequencers' address
paths, whose wires came out longer than their global routes; the start
signal now also clears counters in the datapath column. The finish stage's
repair took the routed database to +0.086 ns (944 cells added, resized or
moved, 2,289 nets) before routing the block again.

The reroute of the whole block left 1 router violation and, after three
antenna rounds, 2 antenna nets. On its extraction (the flow's, which reads
the sign-off's parasitics):

.. code-block:: text

   after the ECO (routed, extracted):
   setup_slow_wns 0.137
   setup_slow_tns 0.000
   hold_slow_wns 0.195
   hold_fast_wns 0.085

That is +0.137 ns of setup at slow, past the derivative's +50 ps aim, on
the flow's figures; the sign-off has not been run on it. The touch-up then
mended one SRAM input at 0.560 ns and five core inputs at 1.15 ns and
routed 8 nets again, after which the router had 0 violations and 2 antenna
nets were left. The run was still in the touch-up's antenna rounds when
this session's work was landed, so the finish stage's report and GDS were
not reached and its stage stamp was not written; ``make final CHANNELS=8``
runs the finish stage again. The two antenna nets and the derivative's
sign-off are the next steps.
