Naivasha-QFF specification
==========================

Naivasha-QFF is the measurement feedforward fabric of the qubit-control ASIC.
Four readout modules deliver discriminated qubit results on the west edge. The
block delays each module's stream so that the four arrive aligned, broadcasts
the 32-bit result vector to every output channel on the same cycle, and lets
each channel start one of four prefetched pulses on a fixed cycle. Each channel
plays one I/Q sample per clock cycle to the DAC interface on the east edge.

The block is one flat level, ``naivasha_qff``, in IHP SG13G2. It runs at
143 MHz (``clk``, 7.0 ns) with an APB3 register bank on ``pclk`` (50 MHz,
asynchronous). The channel count ``N_CH`` is a parameter between 7 and 10.
What is seen at the ports and registers is given in the interface
specification. This document gives the internal structure, the timing rules
that the reference model follows, and the floorplan and clocking.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Count
     - Contents
   * - ``qff_ingress``
     - 1
     - input registers, four 15-stage delay lines of valid and 8 data bits,
       tap select by the module's 4-bit delay, aligned register, the
       ``tbase_start`` input register
   * - ``qff_broadcast``
     - 1
     - fan-out of the aligned vector and of the timebase start, one receive
       register rank per channel
   * - ``qff_decide``
     - ``N_CH``
     - current branch row (four selects with enables, 16-entry table, four
       alternatives), fire condition, table lookup, 4:1 choice of the
       prefetched first words, decision register
   * - ``qff_sequencer``
     - ``N_CH``
     - timebase copy, timeline fetch, head entry and queue, next branch row,
       refill of the four first words, waveform SRAM slot arbiter and
       addresses
   * - ``qff_playback``
     - ``N_CH``
     - read register at the waveform SRAM, sample-1 register, output
       multiplexer and output register
   * - ``qff_apb``
     - 1
     - APB3 slave on ``pclk``, request and acknowledge crossing to ``clk``,
       configuration and status registers, SRAM access requests
   * - ``qff_channel``
     - ``N_CH``
     - decide, sequencer, playback and the waveform SRAM
   * - ``qff_pair``
     - ``ceil(N_CH/2)``
     - two channels (one for the last pair of an odd count), their timeline
       SRAM, its slot arbiter and timeline read register

The wrappers ``qff_sram`` (``RM_IHPSG13_1P_256x64_c2_bm_bist``, BIST inputs
tied off, ``A_DLY`` tied high), ``qff_clock_gate`` (``sg13g2_slgcp_1``, test
enable from ``scan_en``), ``qff_sync`` (two-flop synchronizer) and
``qff_reset_sync`` (asynchronous assert, two-flop release, bypassed by
``test_mode``) and ``qff_bridge_reset`` (the same with a second reset taken
as data into the first stage) hold every cell that is not plain logic.

Decision pipeline
-----------------

Cycle ``n`` starts at clock edge ``n``, and a register loaded at edge ``n``
shows its value in cycle ``n``. A port value in cycle ``n`` is sampled at edge
``n + 1``. The path from a result bit to the first sample of the chosen pulse
has exactly five register ranks.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Register
     - Work in the cycle before
   * - 1
     - input register
     - port to flop (3.2 ns input delay)
   * - 2
     - aligned register
     - tap select of the delay line (delay 0 takes the input register)
   * - 3
     - receive register
     - broadcast across the block to every channel
   * - 4
     - decision register
     - four 32:1 bit selects, fire condition, table lookup, 4:1 choice of
       the 64-bit first word
   * - 5
     - output register
     - sample 0 of the chosen word

With delay ``d`` for a module, its result at the port in cycle 0 is in delay
stage ``d`` in cycle ``1 + d`` (stage 0 is the input register), in the aligned
register in cycle ``2 + d``, in every receive register in cycle ``3 + d``, and
the first sample of the chosen pulse is on ``smp_dat`` in cycle ``5 + d``.

The aligned register takes stage ``DELAY[m]`` of module ``m``, using the
value that the delay register holds in that cycle. A delay change therefore
acts on the next aligned value, and results in flight may be repeated or
skipped once. No other state depends on the delay.

The timebase start follows the same ranks. ``tbase_start`` high in cycle
``n`` is in its input register in cycle ``n + 1`` and in every channel's
receive register in cycle ``n + 2``. Each channel's 32-bit timebase is then 0
in cycle ``n + 3`` and counts up by one each cycle, wrapping at 2^32. After
a reset the timebase is 0 in the first cycle in which the ``clk`` domain takes
results (Naivasha-QFF interface, Resets).

Timeline
--------

A channel runs a timeline of 64-bit entries held in its half of its pair's
timeline SRAM. The even channel of pair ``p`` (channel ``2p``) owns words 0 to
127, the odd channel words 128 to 255. Fetch starts at the channel's
``CH_START`` word and steps through the half, wrapping from its last word to
its first.

.. list-table:: Entry formats (bits 63:62 give the kind)
   :header-rows: 1
   :widths: 12 10 78

   * - Kind
     - 63:62
     - Fields
   * - STOP
     - 00
     - none; the timeline ends after the pulse that plays
   * - PLAY
     - 01
     - 7:0 first waveform word, 15:8 last word offset (pulse length in
       words minus one, at least 1)
   * - WAIT
     - 10
     - 31:0 timebase value ``T``
   * - BRANCH
     - 11
     - first word of a two-word branch row

.. list-table:: Branch row
   :header-rows: 1
   :widths: 14 16 70

   * - Word
     - Bits
     - Field
   * - 0
     - 63:62
     - 11
   * - 0
     - 6k+5
     - select ``k`` enable (``k`` = 0 to 3)
   * - 0
     - 6k+4:6k
     - select ``k`` bit index into the 32-bit result vector
   * - 0
     - 24+2i+1:24+2i
     - table entry ``i`` (``i`` = 0 to 15), the alternative 0 to 3
   * - 1
     - 16a+7:16a
     - alternative ``a`` first waveform word (``a`` = 0 to 3)
   * - 1
     - 16a+15:16a+8
     - alternative ``a`` last word offset (at least 1)

Unused bits are written as zero and ignored. A pulse is at least two words
(four samples) long. A last word offset of zero is played as one. Waveform
word addresses wrap from 255 to 0 within a pulse.

Branch rule
-----------

Select ``k`` names result bit ``s_k`` and module ``s_k / 8``. In a cycle in
which the channel is armed at a branch point, it fires if the receive
register holds a valid from every module that an enabled select names. The
table index is ``{b3, b2, b1, b0}``, with ``b_k`` the named result bit when
select ``k`` is enabled and 0 otherwise. The table entry at that index is the
alternative. A row with no select enabled fires in the first cycle in which
it is armed, with index 0.

A channel is armed in cycle ``t`` when all of these hold:

- the head of its entry queue is a BRANCH,
- the first words of all four of that row's alternatives are loaded,
- no sample of an earlier pulse is due after cycle ``t + 1``.

A result vector that arrives while the channel is not armed is not held. It
has no effect on that channel, and the channel fires on the first qualifying
vector of a cycle in which it is armed. Valids of modules that no enabled
select names are ignored.

Execution rules
---------------

Entries leave the head of the queue in order. Each rule states the cycle
``t`` in which an entry leaves the head, and the entry behind it is at the
head in cycle ``t + 1``. "Due" cycles are those in which a started pulse
still has a sample to show on ``smp_dat``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Entry
     - Leaves the head in the first cycle ``t`` in which
     - Effect
   * - PLAY
     - no sample is due after cycle ``t + 2``
     - word 0 is addressed in cycle ``t``; its samples are on the port in
       cycles ``t + 3`` and ``t + 4``, word ``w`` in ``t + 3 + 2w`` and
       ``t + 4 + 2w``
   * - BRANCH
     - the channel is armed and fires
     - the decision register holds the chosen first word in cycle ``t + 1``;
       sample 0 is on the port in cycle ``t + 2``, sample 1 in ``t + 3``,
       word ``w`` in ``t + 2 + 2w`` and ``t + 3 + 2w``
   * - WAIT
     - the timebase is at least ``T`` (unsigned)
     - none
   * - STOP
     - no sample is due after cycle ``t``
     - the channel is stopped from cycle ``t + 1`` and sets DONE

So a PLAY or BRANCH that is ready when the pulse before it ends follows it
with no idle cycle. In a cycle with no due sample ``smp_vld`` is 0 and
``smp_dat`` is 0. The lower 32 bits of a word are the first sample, and each
sample carries I in bits 31:16 and Q in bits 15:0.

The rules above hold for timelines that follow these rules, under which
fetch and refill keep up (see the slot schedule below):

- every pulse is at least two words long,
- decisions of one channel are at least 16 cycles apart,
- at most three PLAY or WAIT entries stand between two branch rows,
- the first entry after a start is a WAIT whose time is at least 64 cycles
  after the start and after the last ``tbase_start``,
- in any stretch of consecutive entries after the start WAIT, the entries
  number at most five more than a quarter of the samples played by the
  pulses of all but its last entry (a branch row counts as one entry, and its
  pulse as its shortest alternative), six more for a stretch that begins
  with the entry after the start WAIT, and four more for a stretch that
  ends at a branch row, wherever it begins,
- at most three consecutive entries are WAITs whose time has passed when
  they reach the head.

The last two rules bound the entries that leave the head at once, such as
WAITs whose time has passed, wherever they stand: before the first row,
between rows, after the last row and in timelines without rows. WAITs that
pass at once leave one a cycle while fetch brings one word every other cycle,
and those behind a PLAY leave while it plays, so its samples do not give
fetch time for them. A stretch's last
pulse is not counted, because its entry must be fetched before it plays. A
branch row counts once, because its second word goes to the next-row buffer
and decisions are at least 16 cycles apart, but a stretch that ends at a row
is held to a lower bound, because the row must arrive early enough for its
four refill reads. The start WAIT leaves the queue full, which allows one
more entry in the stretches that begin right after it and do not end at a
row. A timeline that
breaks the rules still plays every pulse in order, but idle cycles may
appear before a PLAY or while a branch waits for its first words. The
reference model does not model such gaps, and the testbench keeps to the
rules.

Memories and slot schedule
--------------------------

All twelve memories (at eight channels) are ``RM_IHPSG13_1P_256x64_c2_bm_bist``
with one access per cycle. Read data leaves the SRAM 5.15 to 5.45 ns after the
edge at the slow corner and goes straight into a read register placed at the
pins.

Waveform SRAM
^^^^^^^^^^^^^

Each channel owns one waveform SRAM. A word holds two samples. Playback
addresses one word in every other cycle, which gives one sample per cycle.
Word ``w`` of a pulse is addressed three cycles before its first sample is on
the port, so the read register holds it in the cycle before. The sample-1
register copies the upper sample of each playback word one cycle after the
read register takes it, because the next read (a refill or APB read) replaces
the read register before that sample is due. The output multiplexer takes the
decision register's low or high half, the read register's low half or the
sample-1 register.

The sequencer gives each cycle's SRAM access by priority:

1. playback,
2. an APB access that has waited 8 cycles or more,
3. refill of the current row's first words,
4. any other APB access.

Playback never uses two adjacent cycles, so a free cycle comes at least every
other cycle. After a decision the current row is replaced by the next one and
its four first words are refilled in the next free cycles, starting two
cycles after the decision. With decisions 16 cycles apart the refill has 8
free cycles for 4 reads, and an APB access waits at most 10 cycles for its
slot.

Timeline SRAM
^^^^^^^^^^^^^

The timeline SRAM of a pair is shared by even and odd cycles. A pair counter,
cleared by reset, gives the even channel the cycles with the counter at 0 and
the odd channel the others. In its cycle a channel's fetch goes first, unless
an APB access to that channel's half has waited 8 cycles or more. APB takes
any cycle of the owning channel that its fetch leaves unused. Words 128 to 255
of the last pair at an odd channel count belong to no channel and are served
to APB in odd cycles.

The timeline read register loads on every read, tagged with its owner, and
the owner takes the word one cycle later. Fetch runs ahead of execution by up
to six entries (the head and five queue places) and one branch row beyond
the current row. In order, it reads a word only when the queue will have a
free place when the word arrives (a head entry that leaves in the read's
cycle frees one, unless it is a decision, which settles too late) and the
next-row buffer is empty, so a branch row always finds room. A BRANCH word
puts a marker in the queue and its row into the next-row buffer, and the row
moves to the current row as soon as the previous branch has fired. Fetch
stops after a STOP.

While the queue is full and the next-row buffer is empty, fetch reads ahead
of the queue (scout reads), up to six words, for the next branch row. A row
found so is loaded into the next-row buffer at once. The scouted words are
read again in order when the queue has room. When the in-order reads reach
the row, its marker is set behind the entries queued so far, without a read
and without a queue place, and the row's two words are skipped; the marker
waits while the marker of an earlier scouted row is still outside the queue
or five entries are ahead of it. A start WAIT, or a long pulse at the head,
therefore lets the next row be refilled even when WAITs that pass at once
fill the queue ahead of its marker.

Fetch gives a channel one word every other cycle, while a pulse plays one
sample a cycle, so fetch falls behind only on entries that leave the head at
once. An APB read of the channel's half that has waited 8 cycles takes one
of the channel's cycles, at most one for each access, and an access lasts
more than 8 cycles, so fetch still gives at least 0.4 words a cycle. The
stretch rule asks for a quarter of an entry a cycle over long stretches, and
the decision spacing for at most one more word every 16 cycles, which leaves
room for the second reads of scouted words and the aged APB reads. The rule
bounds the shortfall to what the head, the five queue places and the fetch
during the stretch cover, and the scout reads bring a row behind a full
queue early enough for its refill.

Between two decisions 16 cycles apart a channel has 8 timeline cycles. The
rules above need at most a two-word row and three single entries, so at least
three cycles remain for APB.

Prefetch and refill
^^^^^^^^^^^^^^^^^^^

The current row's alternatives have their first words in four 64-bit prefetch
registers. The decision register takes one of them at the decision edge. A
refill read lands in the read register and is copied to its prefetch register
in the next cycle. A start clears the loaded flags, the queue and both rows.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 7.0 ns
     - 40 ns
     - every register but the APB slave's
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB slave, held request, request toggle, acknowledge synchronizer

The clocks are asynchronous. The only crossing is the APB bridge. The slave
holds address, write data and the write flag in registers without reset, then
toggles a request. The request toggle crosses through ``qff_sync``, and the
core compares it with its own copy, performs the access and toggles the
acknowledge, which returns through ``qff_sync``. The held fields and the core's
response are stable while the toggles differ, so they cross as qualified data.
Every crossing is bounded by a ``set_max_delay`` of 7.0 ns.

Resets
^^^^^^

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously in its own domain and released through
``qff_reset_sync`` there, and reaches the other domain only at that domain's
clock edges:

- ``presetn`` enters the first stage of ``qff_bridge_reset`` as data, which
  resets the core's side of the bridge at a ``clk`` edge;
- ``rst_n`` reaches the slave only through the core's ready flag and the
  acknowledge toggle.

The core's side raises its ready flag two cycles after its bridge reset
releases, and the flag crosses to ``pclk`` through ``qff_sync``. While it is
low, or while ``presetn`` resets the slave, a setup phase sends no request and
the access phase ends with ``PSLVERR``. While it is low, the core answers every
request toggle that it has not answered with an error, which ends an access
in progress with ``PSLVERR``; the toggle is also marked seen, so no access is
repeated after a reset. The two toggles and the core's copy are cleared only
while both resets are low (a ``qff_reset_sync`` of ``rst_n | presetn`` in each
domain); a reset of one side leaves them, so neither side ever sees a toggle
that the other did not send. The response registers have no reset and change
only at ``clk`` edges in which the acknowledge toggles.
``test_mode`` bypasses every reset synchronizer.

The registers whose values reach an SRAM input (the slot counters, the fetch
and refill state, the queue counts and marker position, the playback address
and due count, the channel's running flag and the APB requests) reset at
``clk`` edges from a two-flop copy of the core reset, two cycles after it
asserts and after it releases, so that no SRAM input moves between clock
edges when ``rst_n`` asserts. Every SRAM's ``A_MEN`` and ``A_REN`` are gated
by an access enable that is low from the cycle before that copy asserts
until it releases, so the edge that ends the clear's first cycle starts no
access, and the clear has two cycles to settle at the SRAM pins. Configuration, channel state, queues and every valid flag are reset.
The delay-line data, prefetch words, rows, read registers and held APB fields
are not, and no output depends on them before they are loaded.

Scan
^^^^

Every flop is replaced by a scan flop in the flow and stitched into eight
chains by location: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``. No chain
mixes the clocks or ends on a synchronizer's first stage. ``scan_en`` drives
the scan enables and the clock gates' test enables. ``test_mode`` bypasses the
reset synchronizers. ``scan_out`` is tied low in the RTL and driven by the
chains after stitching.

Clock gates
^^^^^^^^^^^

Clock gates sit on the register groups that load rarely: the prefetch words,
the next and current branch rows, the entry queue places and the
configuration registers.

Floorplan
---------

The core is sized from 52% utilization of cells and SRAMs at a 1.5:1 aspect
ratio, long side west to east. The derivation for the chosen channel count is
kept in the integration notes together with the measured cell area.

- West column: input registers, delay lines, aligned register and the
  broadcast root at mid height; the APB slave, bridge and reset synchronizers
  at the north end under their pins. The ingress, broadcast (but for its
  receive registers), APB and reset units are held to this column by a
  placement region.
- Timeline column, one SRAM wide: one timeline SRAM at the top of each pair
  band, pins facing south.
- Channel, 30 um wide, between the timeline and waveform columns: the only
  passage between bands in the middle of the core, since the SRAMs block
  Metal2 to Metal4 and Metal5 runs west to east. It holds the clock trunk
  and no rows where SRAMs stand on both sides, and the TopMetal1 straps of
  the grid stand clear of it.
- Waveform column, one SRAM wide: the even channel's SRAM at the top of the
  band with pins facing south, the odd channel's at the bottom mirrored about
  the x axis with pins facing north, both facing a logic strip that holds
  their read registers, addresses and write paths.
- Datapath column against the east edge: receive, prefetch, decision and
  output registers of the band's channels, next to their ``smp_*`` pins.
- Bands stack from north to south, pair 0 at the top. Each band's logic strip
  is the broadcast's corridor from the west column. A pair's cells stay in
  its band: after global placement, a pair cell beyond one of its band's
  SRAM rows returns to the band, and before each legalization a cell on an
  SRAM moves to the side of the pins that it serves.
- SRAMs are mirrored only about the x axis, which keeps every SRAM's supply
  pins at its east end, and no two SRAMs are closer than 2 um.

Clock tree
----------

``clk`` enters on the north edge above the channel. A trunk of
``sg13g2_buf_16`` repeaters runs south in the channel to a root at mid
height, which drives one tap at the middle of each band through a balanced
binary split. Every register and clock gate hangs on the tap of the band it
stands in, and the tree builder grows one tree under each tap, one under
each clock gate and one for ``pclk``. No tree wire crosses an SRAM row. Each
SRAM's ``A_CLK`` gets its own branch from the trunk, routed along the strips
and the passages, so that it leads the registers around it by at least
0.85 ns at the slow corner.

Power grid
----------

Metal1 followpins join TopMetal1 vertical straps (2.2 um, one ``VDD`` and
one ``VSS`` strap every pitch, half a pitch apart) through via stacks. The
straps' offset puts the channel midway between two neighbouring straps, so
that no via stack stands in it, and the pitch, chosen near 75.6 um (76.84
um at seven channels), puts the straps nearest the SRAM columns' outer
edges about 12 um inside them, over the SRAMs, so that no via stack stands
where the west and datapath columns meet the strips. TopMetal1 carries the block's supply pins
for the chip's TopMetal2. Over each SRAM, Metal5 horizontal straps every
20 um cross its Metal4 supply pins (``VDD``, ``VDDARRAY``, ``VSS``) and join
TopMetal1, and ``VDDARRAY`` joins ``VDD``. Signals use Metal2 to Metal5 and
only Metal5 crosses an SRAM.
