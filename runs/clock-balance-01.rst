clock-balance-01: what balancing the west column's clock costs
==============================================================

The register spread of ``clk`` is over the aim of about 0.4 ns in both
sizes (0.955 ns at slow on route-10, 1.055 ns on ch8-route-04), and the
integration notes name the west column's tap, 0.3 to 0.5 ns ahead of the
other columns, as the larger part of it, used as skew by the paths that
launch there. This run measures that use on the final databases, without
changing them.

``make clock-balance`` and ``make clock-balance CHANNELS=8``
(``scripts/clock_balance_probe.tcl``, one corner a session, 3 threads, the
databases extracted as in the clock report) on route-10's final database
(``6_final.odb`` SHA-256 ``b434d43b...``, release 1.0) and ch8-route-04's
(``4412fe63...``). In the timing graph only, each band's west-column
registers are clocked later by the difference between the other columns'
mean arrival in that band and the west column's mean; setup and hold are
then reported again. The shift goes on the net arc into each register's
clock pin, so that it changes no slew. Excerpt of the four reports:
``runs/clock-balance-01.txt``. The commands were run in the working
checkout with the script of commit ``4ad03d4``.

Result
------

.. code-block:: text

   (ns)            shift by band     setup at slow            hold at slow          hold at fast
                   slow / fast       before   after (ends)    before  after (ends)  before  after (ends)
   naivasha_qff    0.32-0.39 /       +0.005  -0.335 (3)       +0.213  -0.127 (18)   +0.033  +0.002 (0)
                   0.14-0.17
   naivasha_qff_ch8 0.36-0.47 /      +0.143  -0.218 (11)      +0.198  -0.074 (11)   +0.088  -0.065 (20)
                   0.15-0.20

Diagnosis
---------

- Setup: the paths that lose are launched by the APB side's command
  registers in the west column: ``u_apb/command_addr_q[2]`` and
  ``u_apb/mem_write`` through an SRAM read into a pair's ``mem_rdata`` in
  the base (-0.335 ns, three endpoints), ``u_apb/ch_start_req[4]`` into
  pair 2 channel 0's sequencer (``play_addr_q``, ``due_q``; -0.218 ns,
  eleven endpoints) in the derivative. Each takes the whole shift (0.34
  and 0.36 ns) off its slack: the early west tap is where the two sizes'
  setup margin comes from on those paths.
- Hold: the result links' inputs (``res_dat``, ``res_vld``) and two scan
  inputs into ``u_ingress`` registers in the west column. Their minimum
  input delay counts from the mean clock arrival, so a later capture clock
  takes the early clock's margin away. These would want delay cells on
  about twenty inputs, a small repair.
- The base's hold at fast before the shift, +0.033 ns, is an output
  port's path (``smp_dat[113]``) against the mean-arrival reference that
  this session chose; the sign-off reads +0.085 ns on the same database.
  The probe's figures are comparisons within one session, not sign-off
  figures. The derivative's +0.088 ns equals its sign-off's.

What it means
-------------

Balancing the tree as it stands would cost 0.34 to 0.36 ns of setup at
slow on the APB command paths, against margins of +0.005 and +0.143 ns.
Reaching the aim therefore needs those paths to gain about 0.4 ns first
(the command registers placed or duplicated nearer the SRAMs and
sequencers they drive, or a pipeline stage that the specification's APB
timing would have to allow), and then the tree's west taps delayed in the
flow, with hold delay on the result links' inputs. Neither is part of
release 1.0 or of the derivative's release; the aim stays open in both,
with this run as its cause. The spread inside the waveform and datapath
columns (0.44 to 0.82 ns at slow) was not probed here.
