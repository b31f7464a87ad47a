ch8-route-06: the derivative's flow of commit c015613, stopped in the finish stage
================================================================================

The derivative's layout of the RTL of route-12 (commit ``c015613``),
``make final CHANNELS=8`` on 7 threads beside route-12's 8, in a build
folder started empty.

Result
------

.. code-block:: text

   stage                    setup slow          hold slow       hold fast       other
   floorplan                -                   -               -               1,011,290 um2 of cells, die 4,193,940 um2
   clock tree, first try    -                   -               -               DPL-0036: a buf_16 of a prefetch clock gate
                                                                                (channel 0, alternative 2) above the core's
                                                                                top edge over the datapath column stayed
                                                                                out of the region's group, and no site
                                                                                outside the region lay within reach
   clock tree, again        -0.285 ns           -               -               with QFF_REGION_CLAMP (commit 535b1de),
                                                                                from placement on; after the tree stage's repair
   global route             -0.506 ns           -0.286 ns       -0.338 ns       overflow 0
   detailed route           -                   -               -               54 router violations, 130 antenna nets
   finish ECO, before       -0.786 ns           -               -0.063 ns       (routed, extracted)

The flow was stopped at 17:40 in the finish stage's ECO: its setup before
the ECO (-0.786 ns) was below route-12's (-0.695 ns), whose ECO ended at
-0.230 ns on the same path class, and the threads went to run route-13. No
sign-off was run.

Diagnosis
---------

The same fetch-request paths into the timeline SRAMs as in route-12; the
region clamp mended the clock tree stage's legalization.
