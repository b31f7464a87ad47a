place-03: seven channels
========================

``N_CH`` went to 7 (11 SRAMs). The core is 2170.6 x 1447.7 um at 51.96% of
cells and SRAMs, 1.499:1. Every floorplan script finds the SRAM count by
query, so no script changed. Three runs from the same inputs gave the same
database, stage by stage.

.. code-block:: text

   worst slack max -0.010
   tns max -0.011
   -0.010  depth 16 bufs 17 dist  377  g_pair[1]...u_decide/select_q[2] -> ...u_decide/decision[36]
    0.004  depth 14 bufs 10 dist  640  u_apb/command_addr_q[2] -> u_apb/response_data_q[1]

The worst paths are now the decision cycle, with 15 to 19 logic levels and
up to 17 buffers for the fan-out of the 2-bit choice to the 64 word
multiplexers, and the APB response. Both are within 5% of the period, which
was the goal for the trial netlist.

Placed cells are 45,461, of which 5,863 are repair buffers and 8,782 tie
cells. 7,216 ties hold ``RESET_B`` high on flops without reset, one tie a
pin. Sharing them is the next flow change. Placed utilization is 59.7%.

Hold with ideal clocks is -0.18 ns. It is left to the clock tree stage, where
each SRAM's clock is tapped early.
