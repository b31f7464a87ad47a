eco-04: the second stepping ECO with the clock nets' wires compared
===================================================================

``make eco`` of commit ``7bfb1c4`` (8 threads) on route-15's final database
(``6_final.odb`` SHA-256 ``31fb9bd8...``, the same as route-14's), from
01:17 to 02:43, beside the base's sign-off and the derivative's final stage.
The ECO of this commit widens each clock net's guides along its base wires
before every detailed route, compares every clock net's wires with the
base's after each round (a net that differs fails the ECO's rules), and
runs up to four rounds.

Figures from ``build/eco/eco_report.txt``: the ECO's own extraction
(sign-off capacitance factors 1.12 and 0.88) and its ``func`` SDC (60 ps
hold uncertainty, 0.8 ns slew on core nets).

.. code-block:: text

   base (route-15): setup +0.186 ns slow; hold +0.172 slow, +0.047 fast;
     1,044 pins over the slew limit at slow, 0 at fast
   clock nets held: 3,190; their guides widened: 49,196 guides
   round 1: 394 cells added or resized, 849 nets routed again; antenna
     passes: 18 nets, then 0; clock nets whose wires differ: 161
   after round 1: setup -0.008 ns slow; hold +0.176 slow, +0.043 fast;
     132 pins over the slew limit at slow, 17 at fast
   round 2: 22 drivers resized, 53 buffers; 83 cells, 158 nets; antenna
     passes: 7, 1, then 0; clock nets whose wires differ: 202
   after round 2: setup +0.183 ns; hold +0.042 fast; 2 pins over at slow
   round 3: 1 driver resized, 7 buffers; 8 cells, 17 nets; differ: 206
   after round 3: setup +0.183 ns; hold +0.042 fast; 0 pins over
   round 4: 1 buffer; 1 cell, 2 nets; differ: 206
   after round 4: setup +0.183 ns slow; hold +0.162 slow, +0.042 fast;
     0 pins over the slew limit at either corner
   touched: 486 of 50,717 instances (0.96%; 1.14% with 93 antenna diodes)
   hold buffers: 919 (3 added), 14,971 um2, 1.31% of the cell area
   rounds run: 4, rules met on the last extraction: no

Databases: ``build/eco/6_final.odb`` SHA-256 ``218dd535...``,
``6_final.gds`` ``d4e039e2...`` (date records zeroed).

What changed against eco-03
---------------------------

The net that broke the slew rule in eco-03,
``clknet_3_7_0_clk_band_1_waveform_5_net_regs``, came out at 631.3 um
against 627.4 um in the base (eco-03 had routed it at about four times its
capacitance), and no clock-tree input is over 0.8 ns after any round. The
four APB pins of eco-03 are under the limit after round 3. Every slew,
hold and setup rule of the second stepping is met on the ECO's own
extraction.

What is left
------------

The detailed router still changes clock nets' wires inside the widened
guides. Its repair passes rip up the nets around each violation, clock
nets among them, and route them again. A scratch session (``wires2.tcl``,
not kept in the project) compared every clock net's decoded wire in the
ECO's final database with the base's:

.. code-block:: text

   clock nets 3,190, wires that differ 206
   changed by 1 um of length or less: 128
   most shortened: clknet_leaf_9_clk_band_1_datapath_5_net_regs -28.56 um (base 208.62 um)
   most lengthened: clknet_3_5__leaf_..._u_sequencer/word0_clk +18.54 um (base 402.24 um)
   sum of the length changes: 385 um

So the ECO's rules are not met: the clock tree's cells, pins and nets are
the base's, but 206 of its nets' wires are not. Keeping the router off the
clock wires (the clock nets made special, with their base shapes, while
the changed nets are routed) or restoring them after each route is the
next step; neither is in the ECO yet.

The ECO's verdict now also fails ``scripts/eco_targets.tcl`` (``make
eco-checks``): on this database it prints the hold-buffer share (1.31%,
met) and ``FAIL ECO rules on the last extraction``, exit code 1.

A mend tried in scratch sessions
--------------------------------

On a copy of this run's ``round_1.odb`` (161 clock nets differing), in
scratch sessions on 3 threads beside the sign-offs:

- Restoring each differing clock net's wire from the base database (the
  base read as a second database, each wire replayed through a
  ``dbWireEncoder``) took 0.06 s, and afterwards no clock net differed.
  Two hazards of the Tcl interface: ``dbWireDecoder getRect`` cannot be
  called, so patch rectangles were read from the wire's opcode array, and
  ``getRule`` crashed (signal 11) on a path without a rule, so it was
  called only after a peeked rule opcode. ``drt::check_drc`` then found
  484 violations (427 shorts, 49 spacing, 8 cut shorts), every one between
  a restored clock net (59 of the 161) and a signal net (139 nets).
- Holding all 3,190 clock nets as special nets, one special box per
  segment, via and patch, raised the check's count from 484 to 6,922
  before any route (spacing judged more strictly on special wires), and
  the route of the 139 nets still had 127 Metal2 violations after 11
  iterations. It was stopped at 40 minutes.
- Restore, remove the 139 signal nets' wires, ``detailed_route`` with the
  ECO's arguments (clock nets left as normal nets), then restore the
  clock nets that differed again (121): 0 clock nets differing and 0
  violations in ``drt::check_drc``. The route took 1,369 s on 3 threads,
  5 minutes of it pin access.

The third sequence, looped until the check reads 0 and failing if it does
not, is the mend for the ECO's rounds. It has not yet run inside the ECO.

Sign-off
--------

Whole ``signoff run signoff/naivasha_qff_eco.toml -j 5`` from the
checkout (02:44 to 04:00; ``runs/signoff-eco-04.txt``): SIGNOFF FAIL, 30
checks passed and ``record`` failed. ``frozen`` (clock tree, logic, ports,
pins, pin order, outline), ``electrical`` (0.8 ns on core nets), ``slack``
(60 ps hold uncertainty), ``equiv``, LVS and DRC (4,493 s) passed. The
sign-off's ``frozen`` judges the tree's cells and connections, not its
wires. ``record`` compared the run with release 1.0's ECO row:

.. code-block:: text

   fail eco_touched_pct: 1.1454, recorded as 1.0449 (within 0.0209)
   fail excepted_endpoints: 3512, recorded as 3424 (within 0.02)
   setup_slack_ns=0.1833 hold_slack_ns=0.041508 power_mw=94.005

The run was not made with ``--record``, and the row stays release 1.0's,
since this database does not meet the ECO's own rule on the clock wires.
