eco-02: the second stepping ECO on route-10's base, routed clean
=================================================================

``make eco`` with the ECO script of commit 59724f8 (4 threads, pinned), on
the final database of run route-10, the base that the whole sign-off of
route-10 signed off. The script changed after run eco-01 in three ways
(see that record): the first round repairs with repair_design alone and
the slew mending starts in the second round; a driver fed by a net that
reaches an SRAM pin is buffered, not sized up; violations left after a
route get their signal nets routed again (not needed in this run).

Rules: 60 ps of hold uncertainty on every clock, in both modes and at both
corners, and 0.8 ns of slew on core nets (the Liberty limits still hold
where tighter). Conditions: the clock tree frozen, at most 3% of the base's
instances touched, the function unchanged, no new setup violation at slow,
hold buffers under 8% of the cell area.

Run
---

Figures from ``build/eco/eco_report.txt`` and ``eco.log`` of the run.
Timing is the ECO's own: its extraction (the flow's ``layer_rc.tcl``,
sign-off capacitance factors 1.12 and 0.88) and the ECO's ``func`` SDC.

.. code-block:: text

   base (route-10): setup +0.005 ns slow; hold +0.193 slow, +0.065 fast;
     847 pins over their slew limit at slow, 0 at fast
   round 1: repair_design: 393 slew violations on its estimates,
     105 cells resized, 294 buffers in 335 nets; setup: none;
     hold: 6 endpoints, 6 hold buffers
     405 cells added or resized, 857 nets routed again
     detailed route (kept wires): 10,800 violations after the first
     iteration, 0 after the 14th; 19 antenna nets
     antenna pass 1: 32 diodes (all placed cells locked), route again:
     913 ... 0 after the 4th iteration; 0 antenna nets
   after round 1 (extracted): setup +0.155 ns slow; hold +0.181 slow,
     +0.056 fast; 69 pins over 0.8 ns at slow (worst 1.86 ns, scan
     flops' Q nets of about 300 um), 0 at fast
   round 2: slew mended on the extraction: 19 drivers sized up,
     29 buf_4 beside drivers; repair_design, setup and hold: nothing
     48 cells added or resized, 97 nets routed again
     detailed route: 2,949 ... 0 after the 8th iteration; 2 antenna nets
     antenna pass 1: 3 diodes, route again: 90 ... 0; 0 antenna nets
   after round 2 (extracted): setup +0.151 ns slow; hold +0.180 slow,
     +0.061 fast; 0 pins over their slew limit at either corner
   clock tree: no clock net or tree cell changed; 0 diodes on clock nets
   touched: added 329, resized 124, moved 0, removed 0 = 453 instances,
     0.90% of the base's 50,593; with the 35 antenna diodes 488, 0.96%
   hold buffers: 628 (6 added), 10,248 um2, 0.91% of 1,130,333 um2

Estimates beside the result
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate on route-03
     - Estimate on route-10
     - ECO on route-10 (eco-02)
   * - instances touched
     - 1.40%
     - 0.34%
     - 0.90% (0.96% with antenna diodes)
   * - hold misses at 60 ps
     - 5 endpoints
     - 0
     - 6 endpoints found by the repair with its 30 ps margin, 6 hold
       buffers
   * - nets over 0.8 ns
     - 661
     - 172 nets (847 pins at slow)
     - 0 pins after two rounds

The estimates count one delay buffer a hold endpoint and one resize a slow
net (``scripts/eco_estimate.tcl``). The ECO touched more than the
estimate: repair_design buffers long nets where the estimate sized their
driver up, flops keep their size so a long net out of a scan flop gets a
buffer, and repair works to 0.72 ns (a 10% margin) for the rerouted wires.

Sign-off
--------

``signoff run signoff/naivasha_qff_eco.toml -j 8 --record`` on the ECO's
database and GDS (``runs/signoff-eco-02.txt``, figures in
``runs/signoff.csv`` under ``naivasha_qff_eco``): SIGNOFF PASS, 30 checks
passed, DRC in 4,313 s.

.. code-block:: text

   slack: setup +0.151 ns (func, slow; armed -> fires[15] in pair 0's
     channel 0 sequencer); hold +0.061 ns (fast, both modes; pair 3's
     read_q[50] -> row_word1[50]), +0.180 ns at slow, with 60 ps of hold
     uncertainty
   electrical: 0 pins over; worst core slew 0.769 ns at slow against 0.8
     (a scan flop's SCD), worst SRAM input 0.311 ns at typical against
     0.476 and 0.194 ns at fast against 0.38
   frozen (against route-10): clock tree, logic, ports, pins, pin order
     and outline 0 changes; cells added 329, resized 124, moved 79,
     removed 0; nets rerouted 2,657
   goals: eco_touched_pct 1.045 (at most 3), setup_slack_ns +0.151
   antenna, routing, LVS, DRC, equivalence with the base's netlist: pass
   IR: 2.29 mV (0.19%) on VDD, 1.76 mV (0.15%) on VSS; power 92.39 mW

The sign-off's touched share (1.045%) is above the script's (0.90%): its
79 moved cells are all among the 124 resized ones (a wider cell that
legalization put on a new site; read from both databases), which it
counts twice, and its denominator is the base's placed cells. Its 2,657
rerouted nets are nets whose wires differ anywhere, more than the 857
and 97 whose wires the ECO removed in its two rounds; the detailed router
changed wires of neighbouring nets as well, and the antenna passes those
of the nets that took diodes. The antenna diodes are not counted as added cells by the
sign-off.

The release run on the same database, after the recorded run
(``signoff run signoff/naivasha_qff_eco.toml -j 8 --release``,
``runs/signoff-eco-02-release.txt``): SIGNOFF PASS, 31 checks, the record
compared (19 of 19 figures within 2%). Its DRC took 824 s: the sign-off
notes that the kit's extra rules are not run in a release of over 10,000
cells.
