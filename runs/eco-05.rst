eco-05: the second stepping ECO with the clock wire mend
========================================================

``make eco`` of commit ``096cf9c`` (8 threads) on route-16's final
database (``6_final.odb`` SHA-256 ``31fb9bd8...``, route-15's), from
12:34, alone on the machine (the derivative's flow held). The ECO of this
commit adds the clock wire mend (``eco/clock_mend.tcl``) after every
detailed route: each clock net whose wire differs from the base's gets the
base's wire back, the router's checker reads the whole block, and the
signal nets that it names are routed again, up to five checks.

The run was in its second round's detailed route at 13:44, when this
record was written, and the end of the machine's session stops it before
it can end: no database of it is kept and no sign-off ran. What it wrote to ``build/eco/eco_report.txt`` by then:

.. code-block:: text

   BEFORE (func, extracted): setup +0.186 ns slow; hold +0.172 slow,
     +0.047 fast; 1,044 pins over the slew limit at slow, 0 at fast
   clock nets held: 3190, clock tree cells held: 3085 of 3188
   round 1: cells added or resized 394, nets routed again 849
   clock net guides widened along their base wires: 49196 guides on 3190 nets
   clock wire mend, check 1: 152 clock nets given their base wires;
     checker: 0 violations, 0 signal nets named
   round 1, antenna pass 1: router violations 0, antenna nets 18
   clock wire mend, check 1: 163 clock nets given their base wires;
     checker: 0 violations, 0 signal nets named
   round 1, antenna pass 2: router violations 0, antenna nets 0
   round 1: clock nets whose wires differ from the base's: 0
   AFTER ROUND 1 (func, extracted): setup +0.020 ns slow; hold +0.176
     slow, +0.043 fast; 132 pins over the slew limit at slow, 17 at fast
   round 2: slew mended on the read parasitics: 22 drivers resized,
     54 buffers (6 at SRAM inputs)
   round 2: cells added or resized 84, nets routed again 160

Against eco-04, whose first round ended with 161 clock nets differing:
after each of round 1's two detailed routes the router had changed 152
and 163 clock nets' wires, the mend gave all of them their base wires,
and the checker then read the whole block clean, so no signal net had to
be routed again. Round 1 ended with no clock net differing. Round 1's
cell changes equal eco-04's (394 cells, 849 nets); its setup after
extraction differs (+0.020 ns against -0.008 ns), presumably because
the extraction now reads the base's clock wires; this was not traced.

Round 1 took from 12:34 to about 13:40: the router reports 31 minutes
for its first detailed route and 10.6 minutes for the antenna pass's; the checker's own time
is not in the log. eco-04 took 86 minutes for all four rounds on the
machine of its session.

Open: the whole run, ``make eco-checks`` and the whole sign-off of
``naivasha_qff_eco``, to be run again from the start.
