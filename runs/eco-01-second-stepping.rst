eco-01: the second stepping ECO on route-10's base
==================================================

``make eco`` with the ECO script of commit d25391d (4 threads), on the
final database of run route-10, the base that the whole sign-off of
route-10 signed off.

Rules: 60 ps of hold uncertainty on every clock, in both modes and at both
corners, and 0.8 ns of slew on core nets (the Liberty limits still hold
where tighter). Conditions: the clock tree frozen, at most 3% of the base's
instances touched, the function unchanged, no new setup violation at slow,
hold buffers under 8% of the cell area.

Estimates beside the result
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate on route-03
     - Estimate on route-10
     - ECO on route-10
   * - instances touched
     - 1.40%
     - 0.34%
     - round 1: 416 cells added or resized, 0.82% (antenna diodes and
       later rounds not counted; run unfinished)
   * - hold misses at 60 ps
     - 5 endpoints
     - 0
     - 3 endpoints found by the repair on the base's extraction, 3 hold
       buffers
   * - nets over 0.8 ns
     - 661
     - 172 nets (847 pins at slow)
     - 116 drivers sized up and 295 buffers from the slew mending, then
       repair_design: 2 nets left (1 resize, 1 buffer); not yet extracted

The estimates count one delay buffer a hold endpoint and one resize a slow
net (``scripts/eco_estimate.tcl``). The ECO touched more than the
estimate: flops keep their size, so a long net out of a scan flop gets a
buffer beside the flop, and the slew mending works to 0.72 ns (a 10%
margin) to leave room for the rerouted wires. Whether that margin is
needed has not been measured.

Run
---

.. code-block:: text

   base (route-10, the ECO's extraction, ECO SDC): setup +0.005 ns,
     hold +0.193 slow, +0.065 fast; 847 pins over their slew limit at
     slow, 0 at fast
   round 1: slew mended on the read parasitics: 116 drivers resized,
     295 buffers; repair_design: 2 slew nets (1 resize, 1 buffer);
     setup: no violation; hold: 3 buffers
   round 1: 416 cells added or resized, 884 nets routed again
   detailed route (kept wires): 18,381 violations in the first
     iteration, 2,967 after it, 6 after the 30th; 30 antenna nets
   antenna pass 1: diodes with all placed cells locked, route again:
     2,313 ... 15 after its 30th iteration; 1 antenna net left
   antenna pass 2: started, still running when this record was written

The router kept every other wire and did not stop on DRT-1231 in this
run. It did not reach 0 violations in 30 iterations, and after the first
antenna pass its 15 violations were all shorts in one spot, x 1647 to 1746
um and y 520 to 525 um: four nets (``net17539``, ``net17545``,
``net17559``, ``net17564``) against ``VDD`` and ``VSS`` on Metal4 and
against each other on Metal5. The run was stopped with the session during
the second antenna pass; its database was not written.

Reading of the spot, on the base's database (the ECO's database was not
kept, so the changed cell behind each net is not known): the four nets are
the base's SRAM write-data nets (``A_DIN[39]``, ``[40]``, ``[60]``,
``[61]``), each from a ``buf_8`` to the two SRAMs of pair 2 and to pair
3's channel 0, so a change at their driver or at a load routed them again
whole. In the base, ``net17539`` runs on Metal5 at y 527.94 um, just above
the top edge (y 527.02 um) of pair 2's channel 1 SRAM. Routed again, the
four ran on Metal5 at y 525 um, over the SRAM, and the Metal4 shapes that
they short are the SRAM's own ``VSS!`` and ``VDD!`` pins (upright Metal4
strips every 11.24 um) under the macro grid's ``VDD`` stripe at y 521.24
to 523.24 um, not core straps. The router kept those shorts through the
last 13 iterations.

What the next run changes (eco-02): the first round repairs with
repair_design alone, as the trial whose first round routed clean, and the
slew mending starts in the second round on what is left; a driver whose
input net reaches an SRAM pin is buffered, not sized up; and violations
left after a route have their signal nets' wires removed and routed again
(up to two times).

Sign-off
--------

Not run: the ECO has not finished.
