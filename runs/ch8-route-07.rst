ch8-route-07: the derivative's flow of the fetch request's restructure
=====================================================================

The derivative's layout of commit ``ecd2ea0``, 7 threads throughout,
beside run route-14 on 8, in a build folder whose flow results had been
moved aside. ``make final CHANNELS=8`` of commit ``a929120`` ran from 19:45
to the end of the finish ECO (22:55); its ECO database (ORFS's SHA-1
``df934908...``, checked on a copy taken before the old touch-up could
write over it) was taken as ``6_1_eco.odb`` of the split finish stage, as
in route-14, and the final stage's touch-up rounds ran twice: with the
scripts of commit ``12751d2`` (23:12 to 00:33; its database was signed off
in part, below) and with those of commit ``601a221`` (from 00:42), which
remove clock-tree dummy loads over the slew level. The derivative's flow
is pinned to 7 threads from this run on (``flow/flow.mk``).

Result
------

.. code-block:: text

   stage                    setup slow          hold slow       hold fast       other
   floorplan                -                   -               -               1,010,762 um2 of cells, utilization 51.89%
   clock tree               -0.154 ns           +0.050 ns       -0.002 ns       after the tree stage's repair
   global route             -0.730 ns           -0.172 ns       -0.236 ns       overflow 0; all of the worst paths in
                                                                                pair 1 (its timeline SRAM's inputs and
                                                                                channel 1's fetch address)
   detailed route           -                   -               -               95 router violations, 124 antenna nets
   finish ECO, before       -0.482 ns           +0.025 ns       +0.002 ns       (routed, extracted); 15 port registers got
                                                                                clock cells
   finish ECO, after        -0.631 ns           -0.089 ns       -0.133 ns       926 cells added, resized or moved, 2,277
                                                                                nets routed again; 74 router violations
   touch-up round 1         -0.631 ns           -0.089 ns       -0.133 ns       before; sizing from -0.567 to +0.036 ns
                                                                                (estimate), 3 hold buffers, 1 buffer chain
                                                                                shortened; 112 cells changed
   touch-up round 2         -0.134 ns           +0.232 ns       +0.040 ns       before; 7 cells changed
   touch-up round 3         +0.023 ns           +0.232 ns       +0.054 ns       before; no cell changed, one core input
                                                                                left over the level (clkload620/A,
                                                                                1.503 ns)

The final report of that database read +0.259 ns setup at slow and +0.029
ns hold at fast on the functional SDC.

Sign-off of the first final database
------------------------------------

``signoff run signoff/naivasha_qff_ch8.toml -j 6``, from 00:34, stopped at
00:42 once ``electrical`` had failed, to free the threads for the final
stage with the dummy-load removal: 14 checks had ended and passed (among
them ``slack``, ``bench``, ``equiv``, ``crossings``, ``placement``,
``antenna``, ``parasitics``, ``corners``, ``grid``, ``coverage``); DRC,
LVS, routing, power, IR, gate-level simulation, mutants and record had not
ended. ``electrical`` failed on one pin in four items: ``clkload620/A``
(a clock-tree dummy load, ``sg13g2_inv_2``, 250 um east of the
``buf_16`` that drives its leaf net and the net's four clock gates) at
1.503 ns at slow and 1.291 ns at typical against 1.2 ns, in both modes.
The touch-up does not resize tree buffers, and the ``buf_16`` is the
largest.

Second final stage
------------------

Touch-up round 1 removed ``clkload620`` and otherwise repeated the first
run's changes (113 cells); round 2 started at -0.133 ns. The stage was
stopped in round 2, unfinished, to free the threads; it has no final
database.
