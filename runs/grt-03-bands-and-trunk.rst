grt-03: fences, band pull-back and a clock trunk in the channel
================================================================

Starting point: grt-02, whose global route converged but whose nets with
pins on both sides of an SRAM row detoured to the passages. Four runs of the
flow from the floorplan to global route, each judged at global route with
the flow's own reports (``5_grt_timing.txt``, ``5_grt_detours.txt`` and
``5_grt_paths.txt``, the last two written by ``grt_post.tcl`` from this run
on). RTL unchanged.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Overflow
     - Setup slow (ns)
     - Hold slow / fast (ns)
   * - grt-02
     - (start)
     - 0
     - -6.974
     - -1.403 / -1.427
   * - a
     - ingress, broadcast, APB and reset units fenced to the west column;
       pair cells beyond their band's SRAM rows returned to the band after
       global placement; ``clk`` on a trunk down the channel with one tap a
       band and a tree under each tap and clock gate
     - 185 (Metal5), then 0 with the Metal3 adjustment at 0
     - -4.784
     - -0.146 / -0.401
   * - b
     - cells moved off the SRAM rows and out of the passages before each
       legalization; clock nets on Metal2 to Metal5
     - 0
     - -8.184
     - -0.746 / -0.876
   * - c
     - channel rows removed and TopMetal1 straps moved clear of the channel;
       cells that serve an SRAM pin kept on its side
     - 2,019 (vertical, inside SRAMs)
     - not reached
     - not reached
   * - d
     - top-level logic (the OR of the pairs' APB read data) fenced to the
       west column; pair cells kept in their own band when moved off an SRAM
     - 0
     - -1.261 (TNS -159.9)
     - -0.535 / -0.647

Findings, in the order they were read:

- A band fence that holds SRAMs cannot be used: the global placer did not
  see the SRAMs inside such a region and put 4,438 cells on them, and with
  placement blockages over the SRAMs it diverged (GPL-0305). Pair cells are
  therefore pulled back into their band by script after global placement
  (``band_members.tcl``, 813 to 900 cells a run).
- In attempt b the worst nets (14 to 22 times their half perimeter) had both
  pins in the channel, on either side of a passage between two SRAMs, and
  the clock trunk detoured the same way. The grid's TopMetal1 strap pair at
  x = 960 and 968 um and two straps that the grid generator added to feed
  the short rows in the channel joined the Metal1 rails through via stacks
  every 3.78 um, which took the passage's vertical tracks.
- A slew buffer on a timeline SRAM's write data input ended on the far side
  of the SRAM (net ``u_timeline/net12218``: 1,419 um for 127 um), because
  its net also fed the other pairs and the legalizer followed the majority.
- In attempt c the 2,019 overflows lay inside the waveform SRAMs, on the
  pairs' APB read data. Their OR gates at the top level had no fence and sat
  mid-core, and a pair-0 read data flop had been moved into band 1 towards
  them.

After attempt d the longest detours are 6.7 times the half perimeter (APB
write data buffers inside pair 1). The worst setup paths are the
asynchronous reset: ``rst_n`` to the registers' ``RESET_B`` under the 7.0 ns
maximum delay, through a fanout tree of ``sg13g2_buf_1`` and ``_2`` cells
across the core (-1.16 ns). Hold misses are at both corners (fast TNS
-31.9 ns).

Next: repair at global route (``SKIP_INCREMENTAL_REPAIR = 0``), run grt-04.
