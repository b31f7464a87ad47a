grt-06: lower global-route capacity in the SRAM pin corners (not kept)
======================================================================

Route-03's tree database (flow of commit 98f9a9f), global route stage only,
8 threads. Trial: ``set_global_routing_region_adjustment`` of 0.5 on Metal2
to Metal5 in eleven boxes, one at each SRAM's pin corner (east end of each
waveform SRAM, 80 x 40 um under its pin edge; west end of each timeline
SRAM, 90 um wide over the SRAM's height and its pin edge), so that the global
router would spread the strips' nets away from the corners where route-03's
detailed router left its violations.

.. code-block:: text

   [INFO FLW-0989] Global routing capacity lowered by 0.5 in 11 SRAM pin corners
   Total         26297056        749651            2.85%             2 /  0 /  6
   [ERROR GRT-0116] Global routing finished with congestion.

Six overflows remained after 50 congestion iterations, all inside the
lowered boxes at the waveform SRAMs' east ends (for example x 1742 to 1750,
y 1454 to 1462 um, capacity 16 against 17 nets: read data, rows and a clock
net of pair 0): the nets that end on the SRAMs' last pins must pass there.
The router's resource total also read 26,297,056 against 3,069,402 without
the boxes; the cause of that was not looked into. The change was dropped.
Route-03's sign-off then pointed at the TopMetal1 straps beside the SRAM
edges instead (see route-03 and route-04).
