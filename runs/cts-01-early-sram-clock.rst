cts-01: clock tree with early SRAM clocks
=========================================

The SRAM clock pins are taken off the clock net before the tree is built.
The register tree is built with leaves of at most 8 sinks and buffers every
100 um, then each SRAM clock is hung on the trunk through a short branch.
The SDC is read again with the tree built, and setup and hold are repaired
with a hold margin of 40 ps.

Two tree settings were compared first on the old placement. A buffer
distance of 200 um gave 2.27 to 2.76 ns of insertion but left the roots of
gated branches with 16 to 32 loads on 37 clock nets, against the fanout limit
of 8, so the distance is 100 um.

.. code-block:: text

   [INFO CTS-0036]  inserted 43 delay buffers
   [INFO RSZ-0032] Inserted 1017 hold buffers.
   worst slack max -0.179
   tns max -0.679
   worst slack min 0.039

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk`` insertion, mean (ns)
     - 2.929
     - 1.620
   * - ``clk`` spread at the flops (ns)
     - 0.856
     - 0.595
   * - SRAM clock lead on its registers (ns)
     - 1.256 to 2.100
     - 0.609 to 1.176
   * - Worst hold slack on SRAM inputs (ns)
     - 1.229
     - 0.616
   * - Hold buffers, share of cell area
     - 1,017 cells, 1.56%
     -

Every SRAM clock leads by more than 0.85 ns at the slow corner, so no SRAM
input needed a hold buffer. Setup after repair is -0.179 ns on estimated
parasitics, in the decision and sequencer paths. The insertion delay is
large for a 7.0 ns clock. Port budgets count from the mean arrival, so it
does not cost the ports, but the spread at the flops is 0.86 ns.

The figures are from the flow's log and the project's target script on
``4_cts.odb``. The tree stage's own report reads -1.27 ns, because it is
written before the repair in the post-tree hook.
