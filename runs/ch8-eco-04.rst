ch8-eco-04: the derivative's second stepping on ch8-route-07's base
===================================================================

``make eco CHANNELS=8`` of commit ``b1ca4c9`` (8 threads, with the
derivative's two route options) on ch8-route-07's final database of its
third final stage (``6_final.odb`` SHA-256 ``a7eb622b...``), from 06:19 to
07:19, beside the sign-offs of both bases. An earlier start (03:37) on the
second final stage's database was stopped at 04:35 with that database.

The estimate beside it (``estimate.txt``): 246 of 57,345 instances, 0.43%
(at most 3%).

Figures from ``build/eco_ch8/eco_report.txt``: the ECO's own extraction
(sign-off capacitance factors) and its ``func`` SDC.

.. code-block:: text

   base: setup +0.017 ns slow; hold +0.210 slow, +0.040 fast;
     1,270 pins over the 0.8 ns slew limit at slow, 0 at fast
   round 1: 479 cells added or resized, 1,040 nets routed again; antenna
     passes: 17 nets (261 guides of theirs written again unmarked), then 0
   after round 1: setup -1.391 ns slow (total -39.466 ns); hold +0.199
     slow, +0.016 fast; 242 pins over the slew limit at slow, 51 at fast
   round 2: slew mended (45 drivers resized, 61 buffers); 113 cells, 221
     nets; antenna passes: 2 nets, then 0
   after round 2: setup +0.059 ns slow; hold +0.181 slow, +0.042 fast;
     1 pin over the slew limit at slow
   round 3: 3 drivers resized, 4 buffers; 7 cells, 16 nets; no antenna net
   after round 3: setup +0.059 ns slow; hold +0.181 slow, +0.042 fast;
     0 pins over the slew limit at either corner
   touched: 588 of 57,345 instances (1.03%; 1.07% with 28 antenna diodes)
   hold buffers: 742 (4 added), 12,109 um2, 0.94% of the cell area
   rounds run: 3, rules met on the last extraction: yes

Databases: ``build/eco_ch8/6_final.odb`` SHA-256 ``c343cb26...``,
``6_final.gds`` ``71b6a471...`` (date records zeroed).

As in run ch8-eco-03, the first round's first-pass global route left some
changed nets long (setup -1.391 ns after it, against -0.645 ns there), and
the second round's slew mending and upsizing took setup back to +0.059 ns.
The paths of round 1 were not read.

Sign-off
--------

A whole ``signoff run signoff/naivasha_qff_ch8_eco.toml -j 4 --record``
from the checkout had 25 checks ended and none failed when the machine was
shut down at about 07:56, DRC among the checks still running. The build
folder with the ECO's database and the log was lost with the machine.
