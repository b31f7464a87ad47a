Integration notes
=================

These notes are for the chip integrator. They give the size we built, the
floorplan and its derivation, the pins, the scan chains and the views we hand
over. Figures name the flow run that gave them (see the runs table).

Channel count
-------------

The block is built with ``N_CH`` = 7: seven waveform SRAMs, four timeline
SRAMs (the last pair has one channel) and 224 sample bits on the east edge.
The trial synthesis at eight channels gave 34,610 logic cells without buffers
and ties (36,355 in all, 9,624 flops), which is about 4,080 cells a channel
and 2,000 for ingress, broadcast and APB. Seven channels give 30,816 logic
cells (32,347 in all, 8,560 flops), the count nearest 31,000 placed cells
that the allowed range of 7 to 10 permits. The per-channel rate is the same
at any count.

Placement adds repair buffers and one tie cell for each flop without a reset,
because every flop of the kit has a reset pin. Run place-03 has 45,461
placed cells, of which 8,782 are tie cells. Sharing the ties between nearby
flops is part of the flow (see the runs table for the figure after it).

Floorplan
---------

The core holds the cells of the floorplan database and the SRAMs at 52%
utilization, 1.5:1, long side west to east::

   core_area = (cell_area + sram_area) / 0.52
   width     = sqrt(1.5 core_area)
   height    = width / 1.5

``cell_area`` is taken from the synthesized netlist as the floorplan will
hold it: without ABC's buffers, which the floorplan removes, with each flop
counted as its scan twin, which replaces it there, and with one tie cell for
every constant pin, as the floorplan gives them (they are shared after
global placement). At seven channels that is 898,641 um2 of cells (140,289
um2 of it from the scan twins, 9,763 tied pins) and 1,024,986 um2 of SRAM,
so the core is 2355.8 x 1572.5 um (51.93%, 1.498:1), with a 10 um margin to
the die edge for the pins (``floorplan_size.txt`` of the flow). Up to run
route-02 the core was sized from the synthesized cells alone (2222.9 x
1485.5 um), which gave 58.25% on the floorplan database.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - Width (um)
     - Contents
   * - west
     - 160.3
     - input registers, delay lines, aligned register, broadcast root; APB
       slave, bridge and reset synchronizers at the north end; held there
       by a placement region with the top-level logic. Its east 20 um are
       kept free of cells by a placement blockage (edge channel)
   * - timeline
     - 784.5
     - one timeline SRAM at the top of each band, pins south
   * - channel
     - 30.1
     - clock trunk; no rows where SRAMs stand on both sides, no TopMetal1
       strap
   * - waveform
     - 784.5
     - even channel's SRAM at the top of the band (pins south), odd
       channel's at the bottom, mirrored about x (pins north)
   * - datapath
     - 596.5
     - receive, prefetch, decision and output stages of the band's
       channels, held there by a placement region. Its west 20 um are an
       edge channel like the west column's

The core is split into four bands of 393.1 um, pair 0 at the top. Between a
band's two waveform SRAMs a logic strip of about 153 um holds their read
registers and address paths and carries the broadcast eastwards. A pair's
cells stay in their band. SRAMs of neighbouring bands stand 2 um apart, and
the two SRAM columns 30 um. Every SRAM is placed R0 or MX, so its supply
pins stay at its east end.

The edge channels give the nets that turn from the west column into the
strips, and from the strips into the datapath column, a passage with no
cells and no strap via stacks. Their rows stay, because the strips' Metal1
rails are what join the straps over the SRAM columns to the rest of the
grid.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``res_vld``, ``res_dat``
   * - east
     - ``smp_vld``, ``smp_dat``, each channel next to its band
   * - north
     - ``rst_n``, ``tbase_start``, ``pclk``, ``presetn``, ``apb_*`` over the
       west column; ``clk`` over the channel
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signal pins are on Metal2 and Metal3. The supply pins are the TopMetal1
straps of ``VDD`` and ``VSS``, for the chip's TopMetal2.

Clocks and resets
-----------------

``clk`` (7.0 ns) and ``pclk`` (20 ns) are asynchronous, and the only crossing
is the APB bridge. ``clk`` enters on the north edge over the channel and
runs down it as a trunk of repeaters to a root at mid height, then through
a binary split to one tap per band. From each band tap, four lines of five
repeaters run along the band to a tap in the middle of each column (x 80,
563, 1377 and 2078 um), and the tree builder grows one tree under each of
these 16 taps, one under each clock gate and one for ``pclk``. After the
tree is built, each leaf buffer moves next to its sinks and far sinks get
a buffer of their own, which keeps the clock pins under 150 ps of slew at
typical. Each SRAM has its own branch from the ungated trunk, which leads
the registers around it by at least 0.85 ns at slow, so that the SRAM
input hold needs no repair.

The chip's tree drives ``clk`` and ``pclk`` at the pins and balances them
against the insertion delays below (from the pin to the register clock
pins, run route-10, extracted).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ns)
     - Earliest to latest (ns)
   * - ``clk``
     - slow
     - 2.731
     - 2.198 to 3.152
   * - ``clk``
     - fast
     - 1.192
     - 0.961 to 1.371
   * - ``pclk``
     - slow
     - 0.451
     - 0.445 to 0.455
   * - ``pclk``
     - fast
     - 0.195
     - 0.191 to 0.199

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Release
   * - ``rst_n``
     - ``clk``
     - 60 ns
     - two-flop synchronizer on ``clk``
   * - ``presetn``
     - ``pclk``
     - 60 ns
     - two-flop synchronizer on ``pclk``

Each reset is asserted asynchronously in its own domain and reaches the
other only at that domain's clock edges: ``presetn`` resets the core's side
of the APB bridge at a ``clk`` edge, and ``rst_n`` reaches the APB slave only
through the core's ready flag. The registers that drive SRAM inputs are
cleared by a copy of the core reset taken at ``clk`` edges, and an access
enable of the same block holds every SRAM's ``A_MEN`` and ``A_REN`` low from
the cycle before that clear until its release; the clear's paths through
the reset pins into the SRAM inputs have two cycles for setup (targets
script). In
``test_mode`` every reset synchronizer is bypassed, and the tester drives
the resets directly. In ``shift`` both clocks run at 40 ns with
``scan_en`` and ``test_mode`` high.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, so
the chip sees them relative to the insertion delays above. Inputs are
driven by a ``sg13g2_buf_4`` and outputs see 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max (ns)
     - Min (ns)
   * - ``res_vld``, ``res_dat``, ``tbase_start``
     - ``clk``
     - 3.2 of 7.0 (input)
     - 0
   * - ``smp_vld``, ``smp_dat``
     - ``clk``
     - 2.8 of 7.0 (output)
     - 0
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``clk``
     - 1.75 of 7.0
     - 0
   * - ``apb_*`` inputs and outputs
     - ``pclk``
     - 9.0 of 20
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5.0 of 20
     - 0
   * - ``rst_n``, ``presetn``
     - asynchronous
     - 7.0 to every register (max delay)
     - no hold check

Power grid, IR drop and power
-----------------------------

Metal1 follow-pin rails are strapped by TopMetal1 stripes of 2.2 um, which
are also the block's supply pins (30 of ``VDD`` and 31 of ``VSS``, listed
in the pin table). Each SRAM gets Metal5 stripes every 20 um, tied down to
its Metal4 supply pins and up to the TopMetal1 straps. The straps leave the
30 um channel between the SRAM columns free. TopMetal2 is left to the chip,
which should cross every TopMetal1 strap of the block with its own mesh.

The sign-off's static IR drop on run route-10, with ideal supplies at the
TopMetal1 pin shapes, is 2.31 mV on ``VDD`` (0.19% of 1.2 V, 30 shapes) and
1.76 mV on ``VSS`` (0.15%, 31 shapes), against the 3% that the chip gives
the block. The power check of the same run reads 92.35 mW for the final
netlist with its parasitics, on the simulated workload of the sign-off
at 143 MHz. Its activity comes from a simulation without
cell delays, so glitch power is left out.

Antennas at the ports
---------------------

Every input port drives one buffer, and every output port is driven by
one, so a chip net that ends at a port sees few cell pins of the block. The
pin table (below, from run route-10) gives each port's gate and diffusion
area inside the block. The 102 input ports see 0.181 to 1.451 um2 of gate,
and four of them (``apb_paddr[12]``, ``apb_pwdata[3]``, ``apb_pwdata[10]``,
``apb_pwdata[17]``) have an antenna diode inside the block (2.015 um2 of
diffusion). The chip must keep its own wire into every other input port
within the antenna rule for that gate area, or put a diode at the port.
The 273 output ports are driven with 0.709 to 2.827 um2 of diffusion.

Keep-outs
---------

- The chip routes nothing over the block below TopMetal2. The block uses
  Metal1 to Metal5 for signals and TopMetal1 for its grid.
- The pins sit on the die edge, on Metal2 and Metal3, with the core 10 um
  inside it. The chip's wires reach them from outside the die.
- Inside the block, the 30 um channel between the SRAM columns has no rows
  and no TopMetal1 strap, and 20 um edge channels along the SRAM columns'
  outer edges have no cells. These are the block's own and need nothing
  from the chip.

SRAM test pins
--------------

The SRAMs' BIST port is not used. ``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM`` are tied low inside the block, and
``A_DLY`` is tied high as the SRAM datasheet asks. None of them reaches a
block pin.

Scan chains
-----------

Eight chains are stitched by location after global placement. Chains 0 to 6
run on ``clk`` and chain 7 on ``pclk``. In the routed database of run
route-02 they hold 1,367, 1,368, 1,367, 1,370, 1,368, 1,368, 1,367 and 90
flops. The ``clk`` chains take horizontal slabs of the core, south to north,
and step from row to row at the core's sides. Each ``clk`` chain begins at
the southmost input register of its slab (a flop whose D an input port
drives), which is a port register already and is clocked with the other
port registers; the northmost slab has none, and chain 6 begins at its
first row. No chain mixes the two
clocks or ends on a synchronizer's first stage. The flow writes the chain
order to ``scan_chains.txt`` in its report folder.

Views
-----

``make views`` writes the hand-off views of the base database (run
route-10) to ``build/views/base`` and those of the second stepping's
database (run eco-02) to ``build/views/eco``; ``make views CHANNELS=8``
writes the derivative's (runs ch8-route-04 and ch8-eco-03) to
``build/views/ch8`` and ``build/views/ch8_eco``. Nothing of them is
committed but the pin tables. Each folder holds:

- ``naivasha_qff.gds``, the final GDS;
- ``naivasha_qff.lef``, the abstract;
- ``naivasha_qff_slow.lib``, ``_typ.lib`` and ``_fast.lib``, timing
  models, each corner written in a session of its own (with several
  corners loaded, the fast model would get the slow corner's
  clock-to-output), from the functional SDC without its
  ``set_driving_cell`` (the clock ports' driving cell would enter every
  arc); the second stepping's models take its SDC lines as well (60 ps of
  hold uncertainty, 0.8 ns of transition);
- ``naivasha_qff.v`` and ``naivasha_qff_pg.v``, the final netlist without
  and with supply pins;
- ``naivasha_qff_slow.spef``, ``_typ.spef`` and ``_fast.spef``, extracted
  with the sign-off's capacitance factors (1.12, 1.0, 0.88);
- ``naivasha_qff_func.sdc`` and ``naivasha_qff_shift.sdc``, the mode
  constraints with the port budgets resolved on the propagated clocks (the
  second stepping's SDC for its database);
- ``pin_order.rst``, the pin table.

In the second stepping's models (run eco-02), the clock-to-output of
``smp_dat[0]`` at its smallest load reads 3.30 ns at slow, 2.09 ns at
typical and 1.42 ns at fast.

Second stepping
---------------

The second stepping's aging rules (60 ps of hold uncertainty on every
clock, 0.8 ns of transition on core nets) are met by a timing ECO on the
base database (``make eco``, run eco-02), with the clock tree, ports, pins,
pin order and outline of the base. It adds 329 buffers, sizes up 124
cells and moves none (0.90% of the base's 50,593 instances; 35 antenna
diodes besides), and reroutes only the nets of those cells. For the chip:

- the pins, the abstract's outline and the pin order are the base's;
  ``make views`` compares the two pin tables (edge, order, name,
  direction, layer, position) and they agree. Only the diffusion area
  behind four output ports (``smp_dat[69]``, ``[189]``, ``[216]`` and
  ``[223]``) changes, from 0.709 to 0.707 um2, where the ECO changed the
  cell that drives them;
- the clock tree is the base's, so the insertion delays above hold for
  both databases;
- the timing models, netlists and SPEF differ and must be taken from the
  ECO's views for the second stepping.

Eight-channel derivative
------------------------

``naivasha_qff_ch8`` is the same RTL, testbench and flow at ``N_CH`` = 8
(``make ... CHANNELS=8``, build folder ``build/flow_ch8``). The top module
stays ``naivasha_qff``, with eight sample streams (``smp_vld`` 8 bits,
``smp_dat`` 256 bits) and twelve SRAMs. Modes, clocks, port names, port
budgets and scan ports are the base's. It is signed off by
``signoff/naivasha_qff_ch8.toml`` and its second stepping by
``signoff/naivasha_qff_ch8_eco.toml``.

The floorplan database holds 1,006,983 um2 of cells (157,751 um2 of it from
the scan twins, 10,942 tied pins) and 1,118,166 um2 of SRAM, so the core is
2476.3 x 1651.9 um (51.95%, 1.499:1) and the die 2496.5 x 1674.5 um
(4,180,456 um2 against the locked 4,250,000). The column scheme is the
base's, derived by the same scripts:

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - Width (um)
   * - west
     - 160.3
   * - timeline
     - 784.5
   * - channel
     - 30.1
   * - waveform
     - 784.5
   * - datapath
     - 717.0

The four bands are 413.0 um high, so each strip between a band's two
waveform SRAMs is about 173 um. Band 3 now holds two channels like the
others: its new waveform SRAM (channel 7) takes the band's lower slot,
mirrored about x with its pins north. The eight ``smp_*`` groups stand on
the east edge in channel order from north to south, each beside its own
half of its band's datapath rows. West, north and south pins are the
base's.

Where the extra width goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is 122 um wider and 80 um taller than the base's. We placed the
width by the worst setup paths of the base's routed database (run
route-10, extracted at slow, worst 20,000 endpoints, by
``scripts/path_classes.tcl``), grouped by the columns that their start and
end registers stand in:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ns)
     - Crosses the datapath column
   * - read register to the output stage
     - +5.293
     - yes
   * - waveform to datapath, other paths
     - +1.400
     - yes
   * - datapath to datapath (broadcast to the receive ranks among them)
     - +0.772
     - yes
   * - sequencer to SRAM address and write enables
     - +0.427
     - no
   * - broadcast to the sequencers (datapath to timeline)
     - +0.418
     - yes
   * - fire counter (waveform to the timeline column's west end)
     - +0.094
     - yes, twice
   * - APB command to a pair's read register (west to timeline)
     - +0.005
     - no

The classes that cross the datapath column keep 0.4 to 5.3 ns, against
about 12 ps per crossing of 122 um, except the fire counter (+0.094 ns),
which crosses the band twice. The APB class (+0.005 ns) runs in the west
column and the strips' west ends. A wider west column or channel would
lengthen it and the fire counter alike, and the taller core already
lengthens the APB paths to band 3. The datapath column therefore takes the
whole width, as the scripts derive it. The fire counter's path turned out to bind in the
derivative (runs ch8-route-01 and ch8-route-02, where band 3's counter
missed by 0.34 to 0.39 ns), so in ch8-route-03 the fire counters join
their channel's datapath region, next to the decision unit that increments
them, and every register takes the clock tap of the column that it stands
in. Their only other reader, the APB status read, then crosses the band
instead. In that run the routed database read -0.591 ns before the finish
stage's ECO, on the channel start and APB paths into band 3, and +0.137 ns
after it (the flow's extraction). Its sign-off failed on one antenna net
and on three west-column port registers 0.514 ns ahead of the clock's mean
(limit 0.5 ns). Run ch8-route-04 adds, in the finish stage and for the
derivative only, a buf_1 on the clock pin of each port register more than
0.45 ns ahead of the mean (16 registers) and a buffer beside any gate still
over an antenna rule after the diode rounds (none was left). Its sign-off
reads +0.143 ns of setup at slow, past the +50 ps aim (D1).

Clock insertion (derivative)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the pin to the register clock pins on the routed database of run
ch8-route-04, extracted, one corner a session (``make clock-report
CHANNELS=8``, ``scripts/clock_bands.tcl``); the base's figures of run
route-10 beside them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ns)
     - Earliest to latest (ns)
     - Base: mean, earliest to latest (ns)
   * - ``clk``
     - slow
     - 2.723
     - 2.209 to 3.264 (spread 1.055)
     - 2.731, 2.198 to 3.152 (0.955)
   * - ``clk``
     - fast
     - 1.190
     - 0.967 to 1.426 (0.460)
     - 1.192, 0.961 to 1.371 (0.411)
   * - ``pclk``
     - slow
     - 0.451
     - 0.446 to 0.455
     - 0.451, 0.445 to 0.455
   * - ``pclk``
     - fast
     - 0.193
     - 0.191 to 0.196
     - 0.195

The register spread of ``clk`` at slow by band (0 north) and column:

.. list-table::
   :header-rows: 1

   * - Band
     - west: mean (spread)
     - timeline
     - waveform
     - datapath
   * - 0
     - 2.371 (0.609)
     - 2.692 (0.318)
     - 2.679 (0.802)
     - 2.772 (0.576)
   * - 1
     - 2.332 (0.484)
     - 2.720 (0.411)
     - 2.813 (0.571)
     - 2.794 (0.588)
   * - 2
     - 2.373 (0.478)
     - 2.680 (0.386)
     - 2.818 (0.516)
     - 2.788 (0.441)
   * - 3
     - 2.247 (0.165)
     - 2.590 (0.362)
     - 2.690 (0.820)
     - 2.762 (0.660)

The whole spread (1.055 ns) is over the aim of about 0.4 ns, as the
base's is (0.955 ns). Two things make it: the west column's tap arrives
0.3 to 0.5 ns ahead of the other columns' means, and inside the waveform and
datapath columns the registers spread 0.44 to 0.82 ns (at the tree stage
the latest of them were on gated branches, such as the sequencers' row
clocks; that was not looked at again on this database). The early west tap is useful skew for
the derivative's worst paths, which launch in the west column (channel
start and APB commands into band 3, -0.591 ns before the finish-stage ECO
of run ch8-route-03): delaying it by 0.4 ns to the mean would move those
launches as much. The tree is the one that the second stepping keeps.

Run clock-balance-01 (``make clock-balance``, in the timing graph only)
clocked each band's west registers later by the gap to the other columns'
mean (0.36 to 0.47 ns at slow) on ch8-route-04's database: setup at slow
fell from +0.143 to -0.218 ns (11 endpoints, all from
``u_apb/ch_start_req[4]`` into pair 2 channel 0's sequencer), and hold
went under zero on about twenty result-link inputs into ``u_ingress``
(-0.074 ns at slow, -0.065 ns at fast). On the base's database the same
shift (0.32 to 0.39 ns) took setup from +0.005 to -0.335 ns (APB command
registers through an SRAM read into a pair's ``mem_rdata``). The aim thus
waits on those APB command paths gaining about 0.4 ns first.

Power grid, IR drop and power (derivative)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's, derived by the same scripts: 32 TopMetal1 pin
shapes on each of ``VDD`` and ``VSS``. The sign-off's static IR drop on run
ch8-route-04, with ideal supplies at those shapes, is 3.25 mV on ``VDD``
(0.27% of 1.2 V) and 3.39 mV on ``VSS`` (0.28%), against the 3% that the
chip gives the block. The power check of the same run reads 102.98 mW for
the final netlist with its parasitics on the sign-off workload at 143 MHz
(base: 92.35 mW), 44 mW of it in the clock network; its activity comes
from a simulation without cell delays, so glitch power is left out.

Antennas at the ports (derivative)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the pin table of run ch8-route-04's final database
(``make views CHANNELS=8``, ``build/views/ch8/pin_order.rst``): the 102
input ports see 0.181 to 1.451 um2 of gate inside the block, and three of
them (``apb_paddr[11]``, ``apb_pwdata[9]``, ``apb_pwdata[25]``) have an
antenna diode inside it (2.015 um2 of diffusion); the chip keeps its wire
into every other input within the antenna rule for that gate area, or puts
a diode at the port. The 306 output ports are driven with 0.709 to
2.827 um2 of diffusion.

Second stepping (derivative)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's ECO script runs on the derivative's final database
(``make eco CHANNELS=8``, ``build/eco_ch8``, 8 threads) and is signed off by
``signoff/naivasha_qff_ch8_eco.toml`` with the same frozen items as the
base's. Its estimate, made before it runs (D3), is 249 instances of
57,707 (0.43%; 249 nets over 0.8 ns of slew at slow, none under the 60 ps
hold at either corner) against the 3% budget. For the derivative the ECO
runs with two route options (``eco/README.md``): the incremental global
route keeps its first pass, and a clean-up reroutes the nets of the cells
near a violation too. Run ch8-eco-03 (43 minutes):

- two rounds: 507 cells changed and 1,096 nets routed again in the first,
  81 cells and 164 nets in the second, which mended the slew and setup
  misses that the first round's long routes had left (setup -0.645 ns
  after it); by the ECO's own count 383 cells added, 194 resized, none
  moved or removed: 1.00% of the base's instances (1.06% with 37 antenna diodes); hold buffers 0.98%
  of the cell area;
- on its extraction: setup +0.135 ns at slow, hold +0.183 ns at slow and
  +0.042 ns at fast with 60 ps of uncertainty, no pin over its slew limit;
  its sign-off (SIGNOFF PASS, 30 checks) counts 1.183% of the instances
  touched (383 added, 194 resized, 109 moved) with the clock tree, logic,
  ports, pins, pin order and outline unchanged, IR drop 0.28% and
  103.07 mW on the workload;
- the pins, outline and pin order are the base's: ``make views
  CHANNELS=8`` compares the two pin tables (edge, order, name, direction,
  layer, position) and they agree. The diffusion area behind ten output
  ports (``smp_dat[2]``, ``[18]``, ``[88]``, ``[90]``, ``[91]``, ``[92]``,
  ``[219]``, ``[240]``, ``[248]``, ``[249]``) changes from 0.709 to
  0.707 um2, where the ECO changed the cell that drives them; the input
  ports' gate and diode areas are unchanged;
- the clock tree is the base's, so the insertion delays above hold for
  both databases;
- the timing models, netlists and SPEF differ and must be taken from
  ``build/views/ch8_eco``. In both the base's and the ECO's models the
  clock-to-output of ``smp_dat[0]`` at its smallest load reads 3.00 ns at
  slow, 1.91 ns at typical and 1.31 ns at fast.

Pin order
---------

The pin table is written from the final database by
``scripts/pin_table.tcl`` (``make pin-table``) and is given in full in
the document "Pin order of naivasha_qff", from run route-10, and for the
derivative in the document "Pin order of naivasha_qff_ch8", from run
ch8-route-04 (``make pin-table CHANNELS=8``; its second stepping's table
agrees with it but for the ten diffusion areas above). It lists every
pin by edge with its order, layer and position: the readout result links
on the west edge, the sample streams for the DAC interface on the east
edge, the APB, clocks and resets on the north edge and scan on the south
edge.
