ch8-route-05: the derivative's flow of the repaired RTL
======================================================

``make final CHANNELS=8`` of the repaired RTL (commit ``a6d88a8``), with
the derivative's flow settings unchanged since release 1.1 (8 threads, a
build folder started empty, beside the base's run route-11), then a partial
sign-off on its final database (``signoff run
signoff/naivasha_qff_ch8.toml --only slack,corners,clocks,electrical,antenna,routing,parasitics``,
4 threads). The whole sign-off, DRC and LVS among it, was not run in this
session.

Databases: ``6_final.odb`` SHA-256 ``1d0c772b...``, ``6_final.gds``
``df7411a6...`` (date records zeroed).

Result
------

.. code-block:: text

   stage                    setup slow          hold slow       hold fast       other
   place (func report)      -0.462 ns           -               -               die within the limit (floorplan check)
   clock tree               -0.065 ns           +0.087 ns       +0.019 ns       clk register skew 1.398 ns at slow
   global route             -0.031 ns           -0.101 ns       -0.063 ns       overflow 0
   finish ECO, before       -0.505 ns           +0.103 ns       +0.019 ns       (routed, extracted)
   finish ECO               -                   -               -               802 cells changed, 1,959 nets rerouted,
                                                                                2 router violations, 0 antenna nets
   touch-up                 +0.209 ns           +0.215 ns       +0.085 ns       0 router violations, 0 antenna nets
                                                                                (flow's own figures)

Partial sign-off (``runs/signoff-ch8-route-05-partial.txt``): slack,
corners, clocks (port skew among them), electrical, antenna, routing and
parasitics all pass; setup +0.209 ns at slow, hold +0.085 ns at fast.

Diagnosis
---------

- The derivative's finish stage already sets the port registers' clock
  cells, so its port skew passes where the base's (route-11) misses.
- The clock tree stage's register skew, 1.398 ns at slow (1.055 ns on
  ch8-route-04 after the finish stage), was not read after the touch-up.
- The clocked reset's timing into the SRAM inputs (the targets script) was
  not run on this database; it has the same structure as route-11's.

What follows
------------

The whole sign-off, the second stepping's ECO and its sign-off, after the
RTL change that the README's state of the repaired RTL names (a new flow
then replaces this one).
