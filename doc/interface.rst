Naivasha-QFF interface
======================

This is what the block shows at its ports and registers. Cycle ``n`` of
``clk`` starts at edge ``n``; a port value in cycle ``n`` is sampled at edge
``n + 1``, and a register loaded at edge ``n`` drives its port in cycle ``n``.
``N_CH`` is the channel count and ``P = ceil(N_CH/2)`` the pair count.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 12 8 50

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Use
   * - west
     - ``res_vld``
     - in
     - 4
     - clk
     - result valid of module ``m`` on bit ``m``
   * - west
     - ``res_dat``
     - in
     - 32
     - clk
     - results of module ``m`` on bits ``8m+7:8m``
   * - east
     - ``smp_vld``
     - out
     - ``N_CH``
     - clk
     - sample valid of channel ``c`` on bit ``c``
   * - east
     - ``smp_dat``
     - out
     - ``32 N_CH``
     - clk
     - sample of channel ``c`` on bits ``32c+31:32c`` (I in the upper half)
   * - north
     - ``clk``
     - in
     - 1
     -
     - core clock, 7.0 ns
   * - north
     - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - north
     - ``tbase_start``
     - in
     - 1
     - clk
     - clears every channel's timebase
   * - north
     - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous to ``clk``
   * - north
     - ``presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - north
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3
   * - north
     - ``apb_paddr``
     - in
     - 16
     - pclk
     - byte address
   * - north
     - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - north
     - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - north
     - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - APB3
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - 0 in functional operation
   * - south
     - ``scan_in``
     - in
     - 8
     - clk, pclk
     - chain inputs (chain 7 on ``pclk``)
   * - south
     - ``scan_out``
     - out
     - 8
     - clk, pclk
     - chain outputs

In functional operation ``scan_en`` and ``test_mode`` are 0 and ``scan_in``
is ignored.

Result links
------------

A module's result is a valid and 8 bits in one cycle, with no backpressure.
Every cycle with ``res_vld[m]`` high is a new result. The module's delay
(``DELAY_m``) adds ``DELAY_m`` cycles before the result joins the aligned
vector. All four valids and all 32 bits move together through the aligned
vector, so a channel sees module ``m``'s result from port cycle ``n`` in the
same receive cycle as module ``k``'s from port cycle
``n + DELAY_m - DELAY_k``.

The latency from a result on the port in cycle ``n`` to the first sample of
the pulse it selects is 5 + ``DELAY_m`` cycles, on every channel, when the
channel is armed for that vector. The arming and firing rules are in the
specification's branch rule. A result that arrives while a channel is not
armed has no effect on it.

Sample streams
--------------

Each channel shows one sample per cycle while a pulse plays, with
``smp_vld`` high. In every other cycle ``smp_vld`` is low and ``smp_dat`` is 0.
Pulses that follow each other under the specification's execution rules leave
no idle cycle between them.

Timebase start
--------------

``tbase_start`` high in cycle ``n`` makes every channel's timebase 0 in cycle
``n + 3``. It is sampled like a result and has no other effect.

APB
---

APB3 with wait states, 32-bit data, byte addresses, no ``pstrb`` or
``pprot``. Every access that a reset does not refuse (see Resets) reaches the
``clk`` domain, so its access phase has at least one wait state. An access
phase ends no later than 16 ``pclk`` cycles after its setup phase at the
stated clock periods, including SRAM accesses while every channel plays.
``pclk`` may stop while no access is in progress.

An access ends with ``PSLVERR`` and has no effect when:

- its address is not aligned to 4 bytes,
- its address is not in the map,
- it writes a read-only register,
- it writes a waveform word of a running channel, or a timeline word in the
  half of a running channel.

``PRDATA`` is 0 for writes and for accesses that end with ``PSLVERR``.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - 31:16 ``0x5146``, 7:0 ``N_CH``
   * - ``0x0010 + 4m``
     - ``DELAY_m``
     - RW
     - 3:0 delay of module ``m``, 0 to 15 cycles
   * - ``0x0100 + 0x10 × c``
     - ``CH_CTRL_c``
     - RW
     - 0 ``RUN``; reads 1 while channel ``c`` runs
   * - ``0x0104 + 0x10 × c``
     - ``CH_START_c``
     - RW
     - 6:0 first timeline word within the channel's half
   * - ``0x0108 + 0x10 × c``
     - ``CH_STATUS_c``
     - RO
     - 0 running, 1 ``DONE``, 2 armed, 31:16 decisions since the start,
       wrapping at 65536
   * - ``0x4000 + 0x800 × p``
     - timeline window of pair ``p``
     - RW
     - word ``w`` at ``8w``, bits 31:0 at offset 0 and 63:32 at offset 4
   * - ``0x8000 + 0x800 × c``
     - waveform window of channel ``c``
     - RW
     - as the timeline window

Channel registers exist for ``c < N_CH`` and timeline windows for ``p < P``.
Reset values are 0. Bits outside the listed fields read as 0 and ignore
writes. ``DONE`` and the decision count are cleared by a start.

Channel control
^^^^^^^^^^^^^^^

Writing ``RUN`` = 1 while the channel is stopped starts it: its queue, rows
and prefetch words are cleared, DONE and the decision count are cleared, and
fetch begins at ``CH_START_c`` in the channel's half. Writing ``RUN`` = 1
while it runs has no effect. Writing ``RUN`` = 0 while it runs stops it at
once: no sample is shown from the cycle after the write takes effect, and DONE
stays 0. A STOP entry stops the channel after its last sample and sets DONE.

In the cycle in which a ``RUN`` write takes effect, the channel still does that
cycle's work (a decision in it is made and counted, and a STOP that leaves the
head in it sets DONE). The channel is stopped or started from the next cycle.

Transfer timing
^^^^^^^^^^^^^^^

A register write takes effect in the ``clk`` domain after the setup phase
and before ``PREADY`` rises, so software sees its effect in any later access
and the core acts on it from its effect cycle. A read returns the register's
value in one ``clk`` cycle of that window. A waveform or timeline access waits
for a free SRAM slot as the specification's slot schedule gives. A write
writes only the addressed 32-bit half (by the SRAM's bit mask). A read
returns the addressed half of the word as stored when its slot comes.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - APB write and playback, refill or fetch on one SRAM
     - The write is refused with ``PSLVERR`` while the owning channel runs,
       so no running pulse, prefetched word or fetched row can mix old and
       new data. Words take effect at the next start, which reloads every
       prefetch and row.
   * - APB read and playback, refill or fetch
     - Playback goes first. Refill or fetch goes first until the APB access
       has waited 8 cycles. The read returns the stored word and changes no
       sample.
   * - APB to a timeline half and the pair's other channel
     - Independent: each half is served in its own channel's cycles.
   * - APB write to ``DELAY_m`` while results flow
     - The new delay acts on the aligned value of the cycle after the write
       takes effect. Results in flight may be repeated or skipped once.
   * - ``RUN`` = 1 in the cycle in which a STOP leaves the head
     - The write has no effect and DONE is set.
   * - ``RUN`` = 0 in the cycle in which a STOP leaves the head
     - The channel stops and DONE is set.
   * - Two APB accesses
     - APB3 allows one at a time; they are served in order.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the ``clk`` domain: delays, channel registers, channels
       (stopped, DONE 0), queues, timebases and output registers. Resets the
       ``clk`` side of the bridge at once and reaches the APB slave only
       through the core's ready flag and acknowledge. An access in
       progress ends with ``PSLVERR`` within 4 ``clk`` cycles plus 4
       ``pclk`` cycles (six ``pclk`` cycles at the stated periods), unless
       the core answered it before the reset; a write may already have been
       performed, and none is performed after the reset.
   * - ``presetn``
     - Resets the APB slave at once (``PREADY`` and ``PSLVERR`` high) and
       the core's side of the bridge at a ``clk`` edge. Configuration,
       channels and samples are untouched. An access in progress when it
       asserts is performed at most once.
   * - both
     - As both of the above.

Memory contents are kept by both resets.

Each reset acts asynchronously on its own clock domain when asserted and
reaches the other domain only at that domain's clock edges, through a
synchronizer. Each must be held low for at least 60 ns (three ``pclk``
cycles), so that ``presetn`` is seen by the ``clk`` side's synchronizer and
``rst_n`` by the ready flag's.

No port accepts a transfer while the logic behind it is in reset:

- The ``clk`` domain leaves reset at the second ``clk`` edge after ``rst_n``
  rises (the third when the rise falls within a flop's setup time of an
  edge). Results and ``tbase_start`` are ignored before the cycle that begins
  at that edge and are taken from it, and the timebase is 0 in that cycle.
- An access phase while ``presetn`` is low ends at once with ``PSLVERR``. A
  setup phase while the core's ready flag is low (from ``rst_n`` or
  ``presetn`` asserting until the flag has crossed back) ends with
  ``PSLVERR``. The core's side of the bridge leaves reset through a two-flop
  release and raises its ready flag two ``clk`` cycles later, and the flag
  crosses to ``pclk`` through a two-flop synchronizer, so a setup phase
  within 4 ``clk`` cycles plus 4 ``pclk`` cycles after either reset rises may
  be refused. A later access completes normally.
- ``smp_vld`` is 0 while ``rst_n`` is low and until a channel is started.

Scan
----

In ``shift`` both clocks run at 40 ns, ``scan_en`` is 1 and ``test_mode`` is
1. Chain ``k`` shifts from ``scan_in[k]`` to ``scan_out[k]`` on the rising
edge of its clock: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``. The chain
order and lengths are written by the flow into the integration notes.
