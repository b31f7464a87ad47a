place-04: shorter decision path and shared tie cells
====================================================

The RTL now decodes each select into a one-hot mask and the table into four
hit masks when the row loads, registers the APB read response at each pair,
and registers the WAIT compare. Synthesis gave 36,859 cells (35,207 without
buffers and ties), 9,665 flops and 709,987 um2, and the core grew to
2222.9 x 1485.5 um at 51.87%.

Tie cells are shared after global placement, at most 8 pins to a cell.

.. code-block:: text

   tie_hi_pins 8204   tie_hi_cells_before 8204   tie_hi_cells_after 1274
   tie_lo_pins 1551   tie_lo_cells_before 1551   tie_lo_cells_after 239
   placed_cells_before 45346   placed_cells_after 37104
   worst slack max -0.017
   tns max -0.027

.. list-table::
   :header-rows: 1

   * - Figure
     - place-03
     - place-04
   * - WNS (ns)
     - -0.010
     - -0.017
   * - Placed cells
     - 45,461
     - 37,104
   * - Worst path
     - select to decision register
     - decision fire to the sequencer's decision counter

The decision register paths left the worst group. The worst path is now the
fire term fanning out into the sequencer (the decision count, due counter and
queue), 13 buffers over about 400 um. Placed timing stays within 5% of the
period.
