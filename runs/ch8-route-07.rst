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

The first attempt (from 00:42) was stopped in round 2, unfinished. The
stage ran again from the same ``6_1_eco.odb`` with the scripts of commit
``601a221`` (02:25 to 03:36, 7 threads, beside route-14's final stage on
8):

.. code-block:: text

   touch-up round 1         -0.631 ns           -0.089 ns       -0.133 ns       before; clkload620 removed, 1 buffer chain
                                                                                shortened; 113 cells changed
   touch-up round 2         -0.133 ns           +0.229 ns       +0.042 ns       before; 6 cells changed
   touch-up round 3         -0.024 ns           +0.229 ns       +0.070 ns       before; 1 cell sized, 5 pin swaps
   touch-up, after          -0.025 ns           +0.229 ns       +0.070 ns       0 router violations, 0 antenna nets, no
                                                                                input pin over the touch-up's levels

Databases: ``6_final.odb`` SHA-256 ``8a04282d...``, ``6_final.gds``
``661a510a...`` (date records zeroed). The final report read +0.21 ns
setup at slow on the functional SDC.

Rounds 2 and 3 each read -0.02 ns on the same path, pair 1 channel 0's
sequencer ``due_q[1]`` to its timeline SRAM's ``A_WEN`` (slow, extracted),
and each round's repair read +0.050 ns on it after pin swaps on the
path's gates (``_1340_``, ``_1344_``, ``_1980_`` and the pair's ``_374_``).
Once the swapped nets were routed, the path read -0.024 and -0.025 ns
again. The read parasitics keep a net's node at the pin that it reached
before the swap, so the repair's estimate does not see the swapped pin's
wire. In a scratch session on this final database, with the same
extracted parasitics, the repair with swaps chose the same kind of swaps
(+0.050 ns read), and the repair without them resized one inverter on
the path (``_1347_``, ``inv_1`` to ``inv_2``, +0.049 ns read). Commit
``b1ca4c9`` leaves pin swaps out of the derivative's touch-up
(``QFF_TOUCH_PIN_SWAP = 0``); the base keeps them, since route-14's
final stage was made with them and its readings after routing held.

Sign-off of the second final database
-------------------------------------

``signoff run signoff/naivasha_qff_ch8.toml -j 3 --record`` from 03:37,
beside the second stepping's ECO on this database; both were stopped at
04:35 once ``slack`` had failed, since neither database would be kept.
Every check that had ended passed but one: ``lock``, ``design``, ``size``,
``structure``, ``equiv``, ``crossings``, ``antenna``, ``placement``,
``grid``, ``lvs``, ``routing``, ``parasitics``, ``electrical`` (the
dummy load's pin no longer among the items), ``corners``, ``power``,
``macros`` and ``rtl``. ``slack`` failed on one endpoint:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.024979 ns (at least 0),
        g_pair[1].u_pair/g_channel[0].u_channel/u_sequencer/due_q[1]$_DFFE_PN0P_/Q
        to g_pair[1].u_pair/u_timeline/u_macro/A_WEN; 1 of 23725 endpoints miss

The sign-off read the touch-up's own figure for the path (-0.025 ns).
DRC, IR, gate-level simulation, mutants, coverage and record had not
ended. The run's ``--record`` had not written ``runs/signoff.csv``.

Third final stage
-----------------

``make final CHANNELS=8`` of commit ``b1ca4c9`` (pin swaps left out of the
derivative's touch-up) from the same ``6_1_eco.odb``, 05:10 to 06:19 on 7
threads. A first start at 04:42 ran the finish stage again, because the
touch-up section had been added to the derivative's configuration after a
blank line that then counted in the finish section's stamp; it was stopped
at 05:09, the blank line removed (the finish section's text again equal
to that of the stamp it had), and the finish stage's stamp written back.

.. code-block:: text

   touch-up round 1         -0.631 ns           -0.089 ns       -0.133 ns       before; clkload620 removed; sizing alone
   touch-up round 2         -0.143 ns           +0.230 ns       +0.053 ns       before; 6 cells changed
   touch-up round 3         +0.017 ns           +0.230 ns       +0.060 ns       before; the repair found no cell to size
                                                                                (under the 0.05 ns margin); one antenna net
                                                                                from the round's route repaired; no cell
                                                                                changed, so the rounds ended

Databases: ``6_final.odb`` SHA-256 ``a7eb622b...``, ``6_final.gds``
``a995bff2...`` (date records zeroed).

A whole ``signoff run signoff/naivasha_qff_ch8.toml -j 4 --record`` of this
database, from the checkout, had 29 checks ended and none failed, slack,
electrical, LVS, routing, gate-level simulation and mutants among them,
when the machine was shut down at about 07:56 with DRC still running; the
run's ``--record`` had not written ``runs/signoff.csv``. The build folder
with this database and the log was lost with the machine.
