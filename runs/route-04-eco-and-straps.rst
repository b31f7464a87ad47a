route-04: ECO on the nominal extraction, longer ECO routes, straps off the SRAM edges
=====================================================================================

Two trials, both with the flow of the commit that follows route-03 (8
threads for the ECO, 6 for the stages before it), each from a figure of
route-03:

- ECO: the scaled extraction of route-03 read setup -1.082 ns where
  sign-off read -0.187 ns (see route-03), so the ECO repairs setup on the
  nominal extraction with a 0.5 ns margin, the larger of the gaps seen
  between the flow's nominal figure and sign-off (0.478 ns in route-02,
  0.160 ns in route-03). Its routes run ten iterations in place of six: in
  route-03 they were still falling at the sixth (771, 578, 448, 388).
- Straps: route-03's sign-off shorts lay under the TopMetal1 VDD straps
  13 um outside the SRAM columns' outer edges. ``pdn.tcl`` now chooses the
  pitch (76.84 um here) so that those straps stand 11.9 um inside the
  edges, over the SRAMs, and the next ones 26.5 um outside.

Trial A: the new ECO on route-03's routed database
--------------------------------------------------

Finish stage only, from route-03's ``5_route.odb``.

.. code-block:: text

   before the ECO (nominal extraction): setup -0.757 ns, TNS -48.5 ns;
                                         hold +0.034 / -0.146 ns
   setup repair: 389 resized, 62 pin swaps; hold repair: 1 buffer
   ECO route: 38,347, 14,014, 12,874, 1,412, 243, 165, 139, 111, 111, 91, 45
   antenna round: 11,017, 1,547, 1,347, 300, 245, 167, 161, 160, 143, 122, 108
   after the ECO (nominal extraction): setup +0.160 ns, hold +0.163 / +0.037 ns
   routing violations 108 (route-03: 388), antenna nets 12 (route-03: 19)

Sign-off checks on this database (``signoff run --only
slack,antenna,electrical,routing``, not a sign-off run):

.. code-block:: text

   slack       setup -0.229 ns at slow, 19 endpoints, TNS -1.58 ns (route-03:
               -0.187 ns, 15); worst u_apb/ch_start_req[0] to pair 0's
               sequencer play_addr_q[2]
   routing     29 shorts (Metal2 17, Metal3 12, Metal4 12, Metal5 15 short
               markers) and 7 Metal2 spacing errors (route-03: 108 shorts,
               56 spacing errors)
   antenna     12 nets (route-03: 19)
   electrical  833 slew and 11 capacitance pins at slow (route-03: 783, 8)

The longer routes took the shorts from 108 to 29. Setup did not follow the
flow's own figure: +0.160 ns on the nominal extraction against -0.229 ns
at sign-off, a gap of 0.389 ns, and the repair itself stopped at +0.342 ns
of its 0.5 ns margin with 68 endpoints left before the reroute. The gap
between the two extractions is thus not a constant that a margin covers.

Trial B: the straps and the new ECO from the floorplan
------------------------------------------------------

.. code-block:: text

   [INFO FLW-0976] TopMetal1 strap pitch 76.84 um: straps 11.9 um inside
                   the west and 11.9 um inside the east SRAM edge
   global route: 0 overflow; repair_design 380 slew, 28 capacitance
   violations, 215 resized, 218 buffers; setup -0.577 ns (TNS -130.5 ns),
   hold +0.009 / -0.198 ns (route-03: -0.688 ns, hold -0.090 / -0.299 ns)
   detailed route: 38,101, 14,062, 13,009, 1,212, 276, 125, 63 violations
   (route-03: 97)

The 63 stand at the west column's edge below band 2's timeline SRAM (46 at
x 150 to 200, y 600 to 650 um) and at the east corner of band 1's upper
waveform SRAM (12). None of the router's markers names a supply net, where
one of route-03's did.

ECO of this trial (not finished when this record was written):

.. code-block:: text

   ECO route: 37,626, 14,306, 12,854, 1,219, 362, 119, 32, 23, 23, 0
   antenna round: 11,262, 1,615, 1,376, 239, 157, 115, 111, 89, 72 (still
   running)

The ECO's own route ended with no violation, the first in this project;
the antenna round's route then brought violations back, as in route-03 and
trial A. The trial has no extracted timing, GDS or sign-off yet.
