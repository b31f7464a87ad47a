route-14: the base flow of the fetch request's restructure, with touch-up rounds
================================================================================

The base layout of commit ``ecd2ea0`` (the fetch request's restructure), 8
threads throughout, in a build folder whose flow results had been moved
aside. ``make final`` of commit ``a929120`` (the ECO's antenna repair may
leave overflow to the detailed router) ran from 19:45; the derivative's
flow ran beside it on 7 threads (run ch8-route-07). Synthesis to the
detailed route gave the same databases as route-13 (SHA-1 prefixes of
``3_5_place_dp`` ``f1ab5b95``, ``5_1_grt`` ``1a93d3da`` in both logs).

The finish ECO read setup -0.459 ns at slow after its reroute, where its
repair had met its 0.4 ns margin on the first route's wires. The finish
stage was then split (commit ``ceb8f12``): the ECO's database is kept as
``6_1_eco.odb``, and a final stage of touch-up rounds starts from a copy of
it. The ECO's database of this run (ORFS's SHA-1 ``ff4b79a9...``, checked
on the copy) was taken as ``6_1_eco.odb`` with the new stage's stamp: the
ECO's scripts are those of commit ``a929120``, and the only change to its
inputs since is the touch-up's procedures moved out of ``eco_procs.tcl``,
which ``eco.tcl`` does not call. The final stage then ran with the
touch-up scripts of commit ``12751d2`` (23:07 to 23:53).

Databases: ``6_final.odb`` SHA-256 ``31fb9bd8...``, ``6_final.gds``
``0d521257...`` (date records zeroed; ``scripts/db_checksums.py``).

Result
------

.. code-block:: text

   stage                    setup slow          hold slow       hold fast       other
   floorplan                -                   -               -               899,006 um2 of cells, utilization 51.94%
   clock tree               -0.166 ns           +0.010 ns       -0.020 ns       after the tree stage's repair
   global route             -0.202 ns           -0.136 ns       -0.118 ns       overflow 0 (route-12: -0.606 ns)
   detailed route           -                   -               -               96 router violations, 117 antenna nets
   finish ECO, before       -0.845 ns           +0.008 ns       -0.032 ns       (routed, extracted); 18 port registers
                                                                                more than 0.45 ns early got clock cells
   finish ECO, after        -0.459 ns           +0.190 ns       +0.069 ns       861 cells added, resized or moved, 2,180
                                                                                nets routed again; antenna repair on the
                                                                                global route in five passes (20, 16 and
                                                                                6 diodes), 2 router violations left
   touch-up round 1         -0.459 ns           +0.113 ns       +0.050 ns       before; 95 input pins over the touch-up's
                                                                                levels (up to 2.3 ns on a decision unit's
                                                                                row word in pair 1), sizing (4 cells), 3
                                                                                buffer chains shortened, 1 hold buffer;
                                                                                25 cells changed
   touch-up round 2         +0.017 ns           +0.110 ns       +0.050 ns       before; 1 cell sized, 1 pin swap
   touch-up round 3         +0.045 ns           +0.111 ns       +0.049 ns       before; 1 pin swap, 1 hold buffer
   touch-up, after          +0.057 ns           +0.112 ns       +0.052 ns       0 router violations, 0 antenna nets, no
                                                                                input pin over the touch-up's levels

The touch-up's figures are on the flow SDC (both modes' paths, test mode
free); the final report's, on the functional SDC, are +0.408 ns setup at
slow and +0.063 ns hold at fast. Notes are in ``6_touch_up.txt``; inside a
round, the routing rounds of its antenna repair are noted as "touch-up
round 1" and "touch-up round 2" as well.

Diagnosis
---------

- The ECO's reroute of the whole block is where the timing moved: the
  worst path after it (-0.459 ns) was a sequencer's fire-count register
  whose output net had come out at 0.155 pF into a chain of size-1 gates
  (``fires[2]`` to ``fires[15]``, 19 um apart, 1,180 um of path). The
  APB read data's class read -0.169 ns and the sequencer-to-SRAM class
  +0.309 ns (the restructure's aim) on the ECO's database.
- Sizing on the final wires closed those paths in one round. What it left
  was a test-mode reset path (``rst_n`` through the two synchronizers'
  bypass to a sequencer's reset pins, 21 buffers, all ``buf_16``) at
  -0.007 ns, under the port's 7 ns bound counted from the clock's mean
  arrival (3.08 ns). A second repair that may buffer changed nothing; the
  last five buffers were fanout buffers in a row (fanout 7, 2, 3, 5, 8),
  and moving the last ones up the chain (``qff_shorten_buffer_chains``)
  gave the path +0.045 ns by round 3.

Sign-off
--------

Whole ``signoff run signoff/naivasha_qff.toml -j 5`` (23:53 to 01:24,
``runs/signoff-route-14.txt``): SIGNOFF FAIL, 28 checks pass, DRC (5,436
s) and LVS among them. Setup +0.186 ns at slow in ``func`` (+0.241 ns in
``shift``), hold +0.067 ns at fast, port skew 0.435 ns, IR drop 0.29%,
93.92 mW, 50,982 placed cells, synthesized cells 36,587. What did not pass:

- ``slack``: nothing fails, but the pending row of route-12's setup miss
  was still listed, and a row under which nothing fails fails itself; the
  row was removed after the run.
- ``record`` (open, under its pending rows): setup slack +0.186 ns and
  3,512 excepted endpoints against release 1.0's +0.005 ns and 3,424.

Own checks (``make checks``): X-propagation, scan shift of all eight
chains, every target (the clocked reset's clear into the SRAM inputs
+4.742 ns setup and +1.807 ns hold at slow, +9.924 ns and +0.715 ns at
fast; SRAM clock lead 0.991 ns or more to the earliest register; hold
buffers 1.32% of the cell area), ECO estimate 0.39%: all pass.

Final stage of commit 601a221
-----------------------------

``make final`` of commit ``601a221`` (the touch-up removes clock-tree
dummy loads over the slew level) ran the final stage again from the same
``6_1_eco.odb`` (02:25 to 03:11, 8 threads, beside the derivative's on 7).
Its rounds read as before (-0.459, +0.017, +0.045, after +0.057 ns setup at
slow; no dummy load among the pins), and it wrote the same databases:
``6_final.odb`` SHA-256 ``31fb9bd8...`` and ``6_final.gds`` ``0d521257...``
(date records zeroed).

A whole sign-off of it (``-j 4``, from 03:11) and the second stepping's
ECO on it (4 threads, from 03:11) were stopped at 04:35 together with the
derivative's runs, before their end: 27 checks had ended and passed, DRC,
mutants, gate-level simulation and record among those that had not; the
ECO was in its round 2 (round 1 left -0.115 ns setup at slow, as in the
first attempt). Both started again at 04:42: the sign-off on 4 threads,
the ECO on 8 (commit ``b1ca4c9`` pins the ECO to 8 threads for both
sizes).

Commit ``b1ca4c9`` also changes the touch-up's procedures (pin swaps may
be left out; the base keeps them), so the final stage's stamp no longer
matches this database, and ``make final`` would run the stage again.

Whole sign-off of the final database
------------------------------------

The whole ``signoff run signoff/naivasha_qff.toml -j 4`` started at 04:42
(above) read a copy of the checkout made for the flow runs, beside which
the sign-off's lock does not lie, so its ``lock`` check was not
applicable. It gave SIGNOFF PASS with 29 checks passing, DRC and LVS among
them: setup +0.186 ns at slow, hold +0.067 ns at fast, 93.921 mW, and
``record`` passing against the rows written before. A second whole run
from the checkout itself (with the lock), started to replace it, had 27
checks ended and none failed when the machine was shut down at about
07:56, DRC still running. The build folder, with both logs and this run's
databases, was lost with the machine before the first log had been copied
into ``runs/``.

What follows
------------

The record renewed for the current RTL (``--record`` on the checks whose
figures moved), then a whole run without the stale rows; the second
stepping's ECO on this database and its sign-off; the derivative's run
ch8-route-07 with the same stages.
