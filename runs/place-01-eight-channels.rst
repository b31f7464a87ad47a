place-01: first placement at eight channels
===========================================

The trial synthesis at ``N_CH`` = 8 gave 36,355 cells (34,610 without
buffers and ties), 9,624 flops, 117 clock gates and 706,440 um2 of cell
area. The core came to 2279.5 x 1523.3 um at 51.87% utilization.

.. code-block:: text

   worst slack max -0.294
   tns max -0.314
   -0.294  depth 11 bufs  4 dist  521  u_apb/mem_write -> u_apb/response_data_q[23]
   -0.002  depth 16 bufs 11 dist 1539  .../u_decide/select_q[8] -> .../u_decide/decision[56]
    0.000  depth 14 bufs 18 dist 1797  .../u_decide/select_q[14] -> .../u_decide/decision[28]

Two causes showed. The APB read response gathers every pair's read data
through an OR over the block in one cycle, and the placer left the APB
registers far from the pairs. The decision cycle itself was within a few
picoseconds, but the placer put each channel's ``select_q`` up to 1.8 mm
west of its decision register, so 11 to 18 buffers sat on a path with 14 to
19 logic levels.

The synthesis also fixed the channel count. About 4,080 cells a channel and
2,000 for ingress, broadcast and APB give about 30,500 logic cells at seven
channels, which is the count nearest 31,000 placed cells.

Not read in this run: hold, congestion, the shift mode.
