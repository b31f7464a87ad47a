ch8-route-08: the derivative's flow of commit 7bfb1c4, rebuilt from an empty build folder
=========================================================================================

``make final CHANNELS=8`` of commit ``7bfb1c4`` on a clean clone, 7
threads, from an empty build folder, beside run route-15 on 8. The RTL is
that of commit ``ecd2ea0``. Synthesis to placement 22:37, clock tree
22:42, global route 23:06, detailed route 23:49, finish ECO 01:27, final
stage 02:31; 4 h 10 min in all, from 22:21.

Repeatability
-------------

- Detailed route: 95 router violations and 124 antenna nets, as
  ch8-route-07.
- Finish ECO: before it -0.482 ns setup at slow; after it -0.631 ns, 74
  router violations, as ch8-route-07. Its database's ORFS SHA-1 is
  ``7f18751e...``, where ch8-route-07's was ``df934908...``.
- Final stage (touch-up of commit ``b1ca4c9``, sizing without pin swaps):
  ``6_final.odb`` SHA-256 ``a7eb622b...`` and ``6_final.gds``
  ``a995bff2...`` (202 date records zeroed), the same as the third final
  stage of ch8-route-07. So the difference in the finish ECO's file does
  not reach the final database.

Result
------

.. code-block:: text

   stage                    setup slow      hold slow       hold fast       other
   touch-up round 1         -0.631 ns       -0.089 ns       -0.133 ns       before; 114 cells changed
   touch-up round 2         -0.143 ns       +0.230 ns       +0.053 ns       before; 6 cells changed
   touch-up round 3         +0.017 ns       +0.230 ns       +0.060 ns       before; no cell changed, so the rounds ended
   final report             +0.313 ns       +0.237 ns       +0.035 ns       functional SDC

The touch-up's figures are on the flow SDC (``6_touch_up.txt``), the final
report's on the functional SDC (``6_final_timing.txt``).

Sign-off
--------

Whole ``signoff run signoff/naivasha_qff_ch8.toml -j 6 --record`` from
the checkout, with the locked limits beside it (02:32 to 03:50, beside the
base's ECO sign-off; ``runs/signoff-ch8-route-08.txt``): SIGNOFF PASS, 29
checks passed, ``lock``, ``slack``, LVS and DRC (4,188 s; density not
checked) among them. ``record`` was not applicable: the run wrote the
current RTL's row of ``runs/signoff.csv`` in place of release 1.1's.

.. code-block:: text

   setup_slack_ns=0.016714 hold_slack_ns=0.059588 power_mw=103.9
   cell_area_um2=1.2873e+06 die_area_um2=4.1931e+06 synth_cells=41141
   timed_endpoints=51531 excepted_endpoints=3874

Setup at slow is met by 17 ps, as the touch-up read it (+0.017 ns), short
of the +50 ps aim that ch8-route-04 met.

Own checks (``make checks CHANNELS=8``, 03:52): X-propagation, scan shift,
every target (clocked reset into the SRAM inputs +4.663 ns setup and
+1.869 ns hold at slow; SRAM clock lead 1.005 ns or more to the earliest
register) and the ECO estimate (0.43%): all pass.
