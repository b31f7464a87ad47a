route-11: the base flow of the repaired RTL
==========================================

The first layout of the repaired RTL (commit ``a6d88a8``: scout reads,
bridge resets each asserted in their own domain, the SRAM inputs' registers
cleared by a clocked copy of the core reset). ``make final`` with the flow
scripts and configuration unchanged since release 1.0 (8 threads, a build
folder started empty), then the whole ``signoff run
signoff/naivasha_qff.toml --record`` (6 threads) and ``make checks`` on its
final database. The flow ran from 08:13 to 12:03; the derivative's flow ran
beside it on 8 threads.

Databases: ``6_final.odb`` SHA-256 ``ac8ceef8...``, ``6_final.gds``
``e35af036...`` (date records zeroed; ``scripts/db_checksums.py``).

Result
------

.. code-block:: text

   stage                    setup slow          hold slow       hold fast       other
   place (func report)      -0.470 ns, 421 ends  -               -               die 3,791,632 um2, 51.94% at the floorplan
   clock tree               -0.033 ns           -0.097 ns       -0.094 ns       clk register skew 1.488 ns at slow
   global route             -0.116 ns           -0.070 ns       -0.099 ns       overflow 0
   detailed route           -                   -               -               24 router violations after 6 iterations
   finish ECO, before       -0.269 ns           +0.022 ns       -0.031 ns       (routed, extracted)
   finish ECO, after        +0.175 ns           +0.246 ns       +0.073 ns       803 cells changed, 1,978 nets rerouted,
                                                                                0 router violations, 1 antenna net
   touch-up                 +0.173 ns           +0.039 ns       +0.001 ns       2 rounds, 0 antenna nets (flow's own figures)

Sign-off (``runs/signoff-route-11.txt``, the lines printed before the
session ended): LVS, routing, antenna, slack, corners, electrical, IR,
power, bench, gate-level simulation, coverage, mutants, equivalence and
crossings pass. DRC was still running at the end of the session: of its
decks, the main ones (front, back, wells) and five of the six extra rule
decks had finished with no marker, the sixth had run 70 minutes. So the
whole run has no verdict and no row in ``runs/signoff.csv``. The one check
that failed::

   FAIL  clocks       15 of 16 items passed, 698 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.52668 ns (at most 0.5),
           u_ingress/valid_line_q[16]$_DFF_PN0_/CLK at 2.228, mean 2.755;
           14 of 274 port registers over

Own checks (``make checks``): X-propagation passes; the scan shift of all
eight chains passes (after the script fix of commit ``a26a7f9``; before it
the script failed with "missing input ''"); the targets pass but one::

   FAIL slow: clocked reset to SRAM inputs, worst setup slack -2.055 ns at
        g_pair[3].u_pair/g_channel[0].u_channel/u_wave/u_macro/A_ADDR[6] (extracted)
   ok   fast: clocked reset to SRAM inputs, worst hold slack 1.040 ns ...
   ok   fast: clocked reset to SRAM inputs, worst setup slack 3.051 ns ...

Diagnosis
---------

- Port skew: the west column's ingress registers clock 0.53 ns ahead of the
  mean, as the derivative's did in run ch8-route-03. The derivative's
  finish stage puts a cell on each such register's clock pin
  (``QFF_PORT_CLOCK_TARGET``, ``flow/config_ch8.mk``); the base's
  configuration does not set it.
- Clocked reset: ``u_core_srst`` stands in the west column and clears about
  600 registers across all bands through their reset pins. At slow the
  clear reaches the SRAM address pins 2.055 ns after the next edge's setup
  time, at fast 3.051 ns before it, so between the corners it can land in
  the SRAM's setup and hold window of the next edge. The sign-off's timing does
  not follow paths through reset pins; only the targets script times them.
- The clock tree stage's register skew (1.488 ns at slow, against 0.955 ns
  on route-10) came from band 3's SRAM columns (3.77 and 3.81 ns at the
  latest); not traced further, and not a bar.

What follows
------------

Into the next flow of the base: the port registers' clock cells; and into
the RTL an SRAM access enable taken from the clocked reset a cycle before it
clears the registers (see the README's state of the repaired RTL, which
also names the fetch rule's weakness that such a change showed).
