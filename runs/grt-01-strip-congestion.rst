grt-01: global route does not converge
======================================

Global route ran on the cts-01 database with layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. It did not reach zero overflow in 30
extra iterations, dropped the clock nets' non-default rules and started a
second round, which was stopped. Detailed routing was not started.

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       627125        208206          66.80%
   Metal3     Horizontal     761569        364105          52.19%
   Metal4     Vertical       640652        515583          19.52%
   Metal5     Horizontal     750888        616323          17.92%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_1_1_clk_regs

   violation type: Horizontal congestion
     srcs: net:aligned_dat[0] net:g_pair[1].u_pair/read_q[47] ... chosen_first[3]
     comment: capacity:22 usage:28 overflow:6
   violation type: Horizontal congestion
     srcs: ...g_channel[1].u_channel/read_data[25] ...read_data[42]
     comment: capacity:0 usage:6 overflow:6

About 15,800 of the first 20,000 entries of the overflow report are global
routing cells inside the SRAMs, where only Metal5 may pass and the grid's
Metal5 straps take part of it. The rest lie in the logic strips between each
band's two waveform SRAMs. The nets are the ones that run east along a strip:
the waveform read data from the read registers at the SRAM pins to the
prefetch registers in the datapath column (64 bits a channel), the broadcast
vector, the timeline read data and the branch rows. The two SRAM columns
stand only 2 um apart, so a band's strip is the only way east below Metal5,
and vertical wires between bands only pass in the west and datapath columns.

A second attempt, on a clock tree whose SRAM branches were reworked (not
committed), had 43,778 overflows after 5 iterations and 30,516 after 10 and
was stopped. About 26,000 of them lie in routing cells inside the SRAMs,
mostly vertical: nets between bands that cross an SRAM row. The largest
sources are the top-level OR of the pairs' APB read data, which the placer
put mid-die, the scan chain wiring, the clock trunks and the SRAM clock
branches. With the two SRAM columns 2 um apart, such a net can pass an SRAM
row only in the west or the datapath column.

Not done in this session, and the next steps:

- measure each strip's horizontal demand against its Metal3 and Metal5
  tracks, and place the prefetch registers next to the read registers in the
  strip, so that only the chosen word crosses to the datapath column,
- open a vertical channel of about 30 um between the timeline and waveform
  columns (being tried: the west column then shrinks to 160 um) and keep SRAM
  clock branches off the SRAM rows; a soft placement blockage over that
  channel overfilled the neighbouring region (GPL-0301), so it needs another
  way to stay free,
- take the clock tree's 2,994 ``sg13g2_buf_16`` cells (136,000 um2) down to
  smaller drivers, which also frees strip area.
