route-01: first detailed route
==============================

Detailed routing of the grt-03 database (global route with no overflow and
no antenna violation, setup -1.261 ns and hold -0.647 ns on its
parasitics), flow of commit 2fcfc81, 8 threads.

The first attempt ran with the flow's default of 64 iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40847.    iteration 0
   [INFO DRT-0199]   Number of violations = 16082.    1
   [INFO DRT-0199]   Number of violations = 15616.    2
   [INFO DRT-0199]   Number of violations = 1241.     3
   [INFO DRT-0199]   Number of violations = 254.      4
   [INFO DRT-0199]   Number of violations = 133.      5
   [INFO DRT-0199]   Number of violations = 88.       6
   [INFO DRT-0199]   Number of violations = 79.       7

Iteration 0 took about 15 minutes, the later ones 4 to 7. The router's
report after iteration 5 lists 107 shorts and 26 spacing violations. 107 of
the 133 lie in two spots:

- x 1750 to 1800 um, y 500 to 550 um: the east end of band 2's strip,
  along the pin edge of the odd channel's waveform SRAM (MX, pins north)
  where the strip meets the datapath column, whose region is filled to
  about 75%;
- x 150 to 170 um, y 995 to 1000 um: the west column's edge at the
  south-west corner of band 1's timeline SRAM, where the fenced west column
  meets the SRAM's pin edge.

The count had stopped falling (88, then 79), so the run was stopped after
iteration 7 and run again with ``DETAILED_ROUTE_END_ITERATION = 6``, which
leaves the last violations to the sign-off checks.

Second attempt (``DETAILED_ROUTE_END_ITERATION = 6``): 40,847, 16,082,
15,616, 1,241, 254, 133 and 88 violations after iterations 0 to 6, in 36
minutes. The flow's antenna check then found 144 violations and inserted
375 diodes; the router's pass after them ended at 182 violations, and the
second antenna check found 26. The session ended in the next antenna round,
so the stage did not write ``5_route.odb``: no routed timing, DRC count,
area or GDS comes from this run.
