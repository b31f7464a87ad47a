Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by working cases through the bridge and the memory schedule.
Each finding below was shown with a failing case. The last column names the
test or run that shows it closed, or says that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Decision at edge 4, word 1 read at edge 5 and held from edge 6. The
       first refill read replaces the read register at edge 7, so sample 3
       at edge 8 would take the refill word's upper half. Any APB read in a
       free slot does the same.
     - high
     - A 32-bit sample-1 register per channel copies the upper sample of
       each playback word one cycle after the read. The output multiplexer
       has four sources.
     - Bench run ``r1``: multi-word alternatives after every branch with all
       refills and APB reads of the same SRAM, every sample compared.
   * - R2
     - Back-to-back bands put two SRAM north edges together. The macro's
       Metal2 ends 0.025 um inside that edge, so facing shapes sit 0.05 um
       apart against a 0.21 um rule. Side edges of the two columns would
       touch too.
     - high
     - At least 2 um between SRAMs on every shared edge.
     - The floorplan check in CI asserts the gaps; the sign-off macros
       check passes on the routed database of run route-02. Its DRC run
       reports the routing violations of that run (open).
   * - R3
     - SRAM hold at the slow corner is 1.04 ns on ``A_DIN`` and ``A_BM``,
       0.94 ns on ``A_ADDR`` and 0.5 ns on the controls. With a balanced
       tree about 1,670 inputs miss by 0.8 ns, and two delay cells each
       would take 8.5% of the cell area.
     - high
     - Each SRAM's ``A_CLK`` is tapped from the trunk so that it arrives at
       least 0.85 ns (slow corner) before the registers around it.
     - Run cts-01 and the target script: every SRAM clock leads its
       registers by 1.256 ns or more at slow, SRAM input hold slack is
       1.229 ns (slow) and 0.616 ns (fast), hold buffers are 1.56% of cell
       area. With the clock trunk of run grt-03 the leads are 1.032 ns or
       more after the tree and hold buffers 0.72%. On the routed database
       of run route-02 (target script, extracted): leads of 0.903 ns or
       more to the earliest register, input hold 0.691 ns (slow) and
       0.306 ns (fast) or more, hold buffers 0.93%.
   * - R4
     - A band is 367.6 um tall. At 10 channels the core is about
       2400 x 1600 um and five bands need 1,838 um; at 9 channels
       1,719 um against 1,563 um.
     - high at 9 and 10
     - Extra SRAMs take the free lower slots of the timeline column. The
       floorplan is derived for the chosen count before the outline is
       locked.
     - Not reached at seven channels, where the fourth band holds one
       waveform SRAM. Four bands of 371.4 um route with no global-route
       overflow (run grt-03).
   * - R5
     - A channel gets 8 timeline reads in 16 cycles. A branch, seven
       one-word pulses and the next branch need 9 reads, so APB is never
       served and ``apb_pready`` stays low.
     - medium
     - A pulse is at least two words. Every SRAM gives APB a slot within 16
       cycles (an APB access that has waited 8 cycles goes ahead of refill
       and fetch).
     - Bench run ``r5``: two-word pulses back to back on both channels of a
       pair with APB to that pair's SRAMs, and an assertion that bounds the
       APB access phase to 16 ``pclk`` cycles.
   * - R6
     - Scan ports at 10 ns in every mode fail in ``func``, where the
       scan-data setup arc has no condition and the clock is 7.0 ns.
     - medium
     - Scan ports get a quarter of their chain clock's period in every mode.
     - ``signoff run --early`` in both modes in CI. The whole run of route-02
       passes sdc, constrained and exceptions in both modes.
   * - R7
     - A second included limits file cannot tighten ``max_slew_ns`` or a
       clock's uncertainty, so the second stepping's 0.8 ns and 60 ps could
       not be set beside the base limits.
     - medium
     - The ECO gets its own complete limits file.
     - ``signoff validate`` on that file, and the ECO's whole sign-off of
       run eco-02 (SIGNOFF PASS): its electrical check judges core slew
       against 0.8 ns (worst 0.769 ns at slow) and its slack check hold
       with 60 ps of uncertainty (worst +0.061 ns at fast). Closed.
   * - R8
     - The cell ceiling of 62,000 lets the size check pass up to 93,000
       logic cells.
     - medium, not changed
     - The ceiling only catches a runaway netlist. Closeness to 31,000
       placed cells is set by the channel count after the trial synthesis.
     - The placed cell count in the runs table.
   * - R9
     - One clock leaf cannot hold a 135-flop delay line at a fanout of 8.
       The per-cycle budget is about 5.8 ns, not 6.4 ns, once scan-flop
       clock-to-output and setup are counted.
     - low
     - The lines sit under neighbouring leaves of one branch, so their hold
       is met without delay cells. Budgets use 5.8 ns.
     - Fast-corner hold of the 576 delay-line flops after the clock tree of
       run route-06 (column taps): +0.062 ns with 2 delay cells
       (``cts_report.tcl``; grt-03: +0.041 ns with one). After routing,
       run route-10 (whole sign-off, SIGNOFF PASS): hold is met at both
       corners in both modes, worst +0.085 ns at fast over all endpoints,
       the delay-line flops among them; their own worst figure was not
       read out.
   * - R10
     - One APB write completes (``DELAY_0`` = 5, both toggles at 1). ``rst_n``
       alone clears the core's toggle copy and the delay, the ``pclk`` side
       still holds toggle 1, and after release the core sees a new request
       and writes 5 again. After an even number of accesses nothing shows.
       A write cut off by ``rst_n`` answers ``PSLVERR`` but runs after the
       release, and ``presetn`` alone can clear the held address while the
       core samples it.
     - high
     - The core's side of the bridge marks every request toggle seen while
       its ready flag is low and answers it with ``PSLVERR``, so no access is
       repeated after a reset; the toggles are cleared only while both
       resets are low (see R13). The held address, data and write flag have
       no reset.
     - Bench run ``resets``: each reset alone after odd and even numbers of
       accesses, ``DELAY_0`` read back at its reset value, and resets swept
       over every cycle of a crossing transfer.
   * - R11
     - A channel waits at a branch with its first words loaded, and APB
       rewrites words 0 and 1 of one alternative. That alternative then
       plays old samples 0 and 1 from the prefetch register and new samples
       2 and 3 from the SRAM. A branch row fetched one branch ahead goes
       stale in the same way.
     - medium
     - Writes to a waveform word of a running channel, or to a timeline
       word in a running channel's half, end with ``PSLVERR`` and have no
       effect. A start clears and reloads every prefetch word and row.
     - Bench run ``apberr``: writes to a running channel's waveform and
       timeline words end with ``PSLVERR`` and read back unchanged.
   * - R12
     - A start WAIT holds the head while three WAITs that pass at once, a
       row's marker and one more such WAIT fill the five queue places. The
       next PLAY and the second row are then read only after the start WAIT
       leaves, one word every other cycle, and the second row fires a cycle
       late, with ``smp_vld`` low for a cycle between the pulses, on every
       channel at both sizes. The rules let any number of WAITs that pass
       at once stand anywhere outside the three entries between rows.
     - high
     - Fetch reads ahead of a full queue for the next row (scout reads) and
       loads it into the next-row buffer, then reads the skipped words
       again in order. Two execution rules bound the entries that leave the
       head at once (see R15).
     - Bench runs ``latebranch`` (fails on the RTL before the repair,
       passes now) and ``fetchrate`` (timelines at the rules' bounds, with
       aged APB reads).
   * - R13
     - Each side's bridge reset was the AND of both reset inputs, asserted
       asynchronously, so ``rst_n`` moved ``PREADY``, ``PSLVERR`` and
       ``PRDATA`` between ``pclk`` edges (a master could complete a dropped
       write with OKAY, or go metastable), and ``presetn`` cleared
       ``command_q`` between ``clk`` edges, which feeds the channel start and
       stop requests and the enables of clock gates.
     - high
     - Each reset clears its own domain at once and reaches the other only
       at that domain's edges: ``presetn`` as data into the first stage of
       the core side's bridge reset, ``rst_n`` through the ready flag and the
       acknowledge. An access in progress when ``rst_n`` asserts ends with
       ``PSLVERR`` within 4 ``clk`` plus 4 ``pclk`` cycles unless the core had
       answered it.
     - ``make reset-check`` (reset domains): fails on the RTL before the
       repair, passes now; bench run ``resets``.
   * - R14
     - ``rst_n`` cleared the registers that drive the SRAMs' enables, write
       enables and addresses at once, so it could move ``A_ADDR`` inside its
       hold window after ``A_WEN`` had been taken and write a half word to a
       refill address.
     - high
     - Those registers are cleared by a copy of the core reset that asserts
       and releases at ``clk`` edges (``qff_reset_clocked``), so the SRAM
       inputs move only after an edge, on timed paths. The clear takes more
       than a cycle to settle at the SRAM pins at slow, so an access enable
       of the same block gates ``A_MEN`` and ``A_REN``: it is low from the
       cycle before the clear starts until the release, and the clear has
       two cycles.
     - ``make reset-check``: the SRAM-input cones fail on the RTL before
       the repair and pass now, and a proof (``scripts/reset_gate.sby``)
       shows the enable low in the cycle before the clear and while it
       lasts (it fails on copies without either half of the enable); the
       targets script times the clear into the SRAM inputs through the
       reset pins at both corners, setup over two cycles.
   * - R15
     - Within the stretch rule, a start WAIT holds two two-word PLAYs and
       three WAITs that pass at once in the queue places, so scout reads
       find the first row; a WAIT, a six-word PLAY, a WAIT and a second row
       follow. Once the start WAIT leaves, fetch read the first row's word 0
       again for its marker, and the second row was read one fetch slot
       later and fired a cycle late on the channels of one slot phase. With
       the marker read saved, an aged APB read of the channel's half in the
       same window still made the second row late. The rule also did not
       say which bound holds for a stretch that begins after the start WAIT
       and ends at a row.
     - high
     - A scouted row gets its marker as a position behind the queued
       entries, without a read or a queue place, and fetch reads on behind
       the row. A head entry that leaves in a
       cycle (but for a decision) frees a place for that cycle's read. The
       row bound holds for a stretch that ends at a row wherever it
       begins.
     - Bench run ``scoutrow`` (both slot phases, with and without aged
       reads; fails on the RTL before the change at both sizes, passes
       now); the rule checker refuses the five-entry reading's case.
   * - C1
     - The routed ECO repaired on its own extraction, which read +0.160 ns
       where the sign-off read -0.229 ns on the same database (route-04 A).
     - high
     - Every stage reads the technology LEF's cut resistance (the platform
       file set a tenth of it) and the sign-off's capacitance factor per
       corner, and the ECO reads its SPEF per corner with the C_UNIT
       scaled.
     - Run rc-01: on route-03's final database the flow's figures equal
       the sign-off's (setup -0.1870 ns slow, hold +0.1566 slow and +0.0165
       fast).
   * - C2
     - Router shorts and spacing errors at the west column's edge beside
       the timeline SRAMs (route-03: 108 shorts at sign-off), where the
       strips' nets turn past the SRAMs' first pins between cells and strap
       via stacks.
     - high
     - A 20 um placement blockage along both outer SRAM edges, rows kept
       for the grid; straps stand clear of it.
     - Run route-05: no stage-5 router violation within x 145 to 200 um
       (route-03: most of them there); hot routing cells at that edge 187
       to 126. Run route-06: the sign-off's routing check and LVS pass,
       and DRC passes on its GDS (run of its own, 3,778 s). Runs route-07
       to route-09: routing and LVS pass. Run route-10 (whole sign-off):
       routing, LVS and DRC pass (DRC 3,998 s; density not checked by the
       sign-off).
   * - C3
     - 783 pins over 1.2 ns at slow after routing (route-03), on nets that
       the routes lengthened after the repair on the global routes.
     - medium
     - Repeaters on nets over 600 um at global route, with the sign-off's
       capacitance factor in the estimates; a buffer beside each far-loaded
       SRAM output; the ECO sizes drivers for slew from 0.9 ns and buffers
       those that have no larger cell.
     - Run route-06: 98 slew pins, 1 capacitance pin. Run route-09 (whole
       sign-off): capacitance and fanout pass, 1 slew pin left (an SRAM
       ``A_DIN`` at 0.710 ns against 0.5952 ns); the ECO's SRAM-input
       branch had never fired (OpenSTA's ``is_macro`` reads 0 for the
       SRAMs). Run route-10: a touch-up after the ECO's reroute buffers
       SRAM inputs and sizes drivers still near their limits on the final
       wires; the whole sign-off's electrical check passes (worst SRAM
       input 0.496 ns against 0.5952 ns).
   * - C4
     - 19 antenna nets after the ECO's antenna round (route-03), long
       single-driver nets into the APB block.
     - medium
     - The same repeaters; the ECO repeats antenna repair, with a 10%
       ratio margin, and routing while antenna nets are left, up to three
       rounds.
     - Run route-06: 1 net at ratio 203.95. Runs route-07 to route-10: the
       sign-off's antenna check passes.
   * - C5
     - Setup at slow -0.187 ns into the timeline SRAMs' write enables
       (route-03); in route-06 the routed database read -1.745 ns before
       the ECO, on a 17-gate sequencer path of size-1 cells.
     - high
     - Setup repair on the global routes before detailed routing, SRAM
       clock leads cut to what the input hold needs, the ECO's margin at
       0.4 ns and a buffer beside each weak driver on a setup path.
     - Run route-07: global route -1.160 to -0.029 ns. Run route-09 (whole
       sign-off): +0.004 ns, hold +0.087 ns. Run route-10 (whole sign-off):
       +0.005 ns, hold +0.085 ns. The margin stays thin.
   * - C6
     - The registers of clk spread 1.27 ns at slow after the tree
       (route-05), the middle bands' datapath columns latest, and hold
       repair put delay cells on setup paths.
     - high
     - One tap per column in each band, fed by equal lines of repeaters.
     - Run cts-02: spread 1.078 ns, setup after the tree -1.577 to -0.118
       ns, hold buffers 2.20% to 0.40%. Run route-09: 0.959 ns at slow,
       0.412 ns at fast. Run route-10: 0.955 ns at slow, 0.411 ns at fast.
       Open: the 0.4 ns aim at slow.
   * - D1
     - The eight-channel derivative's core is 122 um wider and 80 um
       taller. Taken whole by the datapath column, the width would lengthen
       every read register's path to its output register and the
       broadcast to band 0's east end, on a base that closed at +0.005 ns.
     - medium
     - The derivative is a new timing closure. Where the width goes is
       derived from the base's worst paths at slow by class, and the
       routed database aims at +50 ps of setup at slow.
     - Route-10's classes (integration notes, eight-channel derivative):
       the read register to output register and broadcast classes keep
       margin, so the datapath column takes the width. Runs ch8-route-01
       and ch8-route-02 give the derivative's classes at every stage; the
       fire counter bound there and joined its datapath region in
       ch8-route-03. Run ch8-route-04 (whole sign-off; every check but the
       then missing ``record`` row passed): setup +0.143 ns at slow, past
       the +50 ps aim, hold +0.088 ns at fast; its release run
       (``--release``) passes with the record row compared. The
       clean-checkout rebuild of release 1.1 is still to come.
   * - D2
     - The plan had the ``pclk`` scan chain grow at eight channels, and
       R3's hold-cell share was taken on an early cell estimate.
     - low
     - Only the seven ``clk`` chains grow. The early SRAM clock tap stays.
     - The floorplan check of the derivative (8 chains, the last on
       ``pclk``) and its scan shift simulation.
   * - D3
     - The second stepping's 3% change budget holds only while the SRAM
       inputs and receive ranks keep their hold well clear of 60 ps.
     - low
     - The derivative's ECO estimate is reported before its ECO runs.
     - ``make eco CHANNELS=8`` writes the estimate first
       (``build/eco_ch8/estimate.txt``); the ECO's sign-off goal
       ``eco_touched_pct``. On ch8-route-04's database: 249 instances of
       57,707 (0.43%), no endpoint under the 60 ps hold at either corner.
       Run ch8-eco-03 then touched 1.00% (577 of 57,707; 1.06% with its
       antenna diodes), more than estimated because its first round's
       long routes needed a second round, and still within the 3%
       budget; hold at fast +0.042 ns with 60 ps of uncertainty. Its
       sign-off (SIGNOFF PASS) reads ``eco_touched_pct`` 1.183 against at
       most 3.
