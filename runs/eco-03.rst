eco-03: the second stepping ECO on route-14's base
==================================================

``make eco`` of commit ``b1ca4c9`` (8 threads, the pinned count from that
commit) on route-14's final database (``6_final.odb`` SHA-256
``31fb9bd8...``), from 04:42 to 06:08, beside the base's sign-off and the
derivative's final stage. An earlier attempt on 4 threads (from 03:11)
was stopped in its round 2 with the base's sign-off; its round 1 read as
this run's.

Figures from ``build/eco/eco_report.txt`` and the round reports of the
run: the ECO's own extraction (sign-off capacitance factors 1.12 and 0.88)
and the ECO's ``func`` SDC (60 ps hold uncertainty, 0.8 ns slew on core
nets).

.. code-block:: text

   base (route-14): setup +0.186 ns slow; hold +0.172 slow, +0.047 fast;
     1,044 pins over their slew limit at slow, 0 at fast
   round 1: 394 cells added or resized, 849 nets routed again; antenna
     passes: 18 nets, then 0
   after round 1: setup -0.115 ns slow; hold -0.431 slow, -0.452 fast;
     140 pins over the slew limit at slow, 25 at fast
   round 2: slew mended on the read parasitics (22 drivers resized, 54
     buffers, 4 of them at SRAM inputs); 150 cells added or resized, 269
     nets routed again; antenna passes: 9 nets, then 0
   after round 2: setup +0.146 ns slow; hold +0.162 slow, +0.039 fast;
     9 pins over the slew limit at slow, 4 at fast
   round 3: 4 drivers resized, 7 buffers; 11 cells, 25 nets; no antenna net
   after round 3: setup +0.148 ns slow; hold +0.162 slow, +0.040 fast;
     8 pins over the slew limit at slow, 4 at fast
   touched: 555 of 50,717 instances (1.09%; 1.28% with 93 antenna diodes)
   hold buffers: 974 (58 added), 15,869 um2, 1.39% of the cell area
   rounds run: 3, rules met on the last extraction: no

Databases: ``build/eco/6_final.odb`` SHA-256 ``5e9fec8a...``,
``6_final.gds`` ``2c619a6e...`` (date records zeroed).

What is left
------------

The pins over the 0.8 ns limit after round 3:

.. code-block:: text

   slow: clkbuf_leaf_13, _12, _11 and _9 of clk_band_1_waveform_5_net_regs, input A:
         1.25, 1.25, 1.24, 1.24 ns
         u_apb/_1175_/B, u_apb/_1518_/B, u_apb/g_start[3].start_q[3]/SCD,
         u_apb/response_data_q[18]/Q: 0.81 ns each
   fast: the same four clock-tree inputs, 0.97 to 0.99 ns

The four clock-tree inputs are the loads of one clock net,
``clknet_3_7_0_clk_band_1_waveform_5_net_regs`` (a ``buf_16`` north-east of its four leaf buffers, 375 to 594 um
away in x plus y). Its pins and cells are those of the
base, the ECO's log names it in no list of nets whose wires it removed,
and its pins were under 0.8 ns on the base's extraction. Its extracted
capacitance was 0.138 pF on the base and 0.531 pF after round 1 (17 and 57
lines of resistors in the two SPEF files): the detailed router routed the
held clock net again, longer, while it repaired the round's violations
(12,246 after its first iteration). The ECO holds clock nets against the
resizer only; nothing keeps the router off their wires. The four APB pins
are 0.01 ns over after the third round, and the ECO runs three rounds.

The ECO's database does not meet the second stepping's slew rule, so its
sign-off was not run. The build folder with the database was lost when the
machine was shut down at about 07:56. What it needs: the clock nets' wires kept through
the ECO's routes, or the nets checked after each route and mended, and a
fourth round or a wider slew margin for the last 0.01 ns.
