Verification
============

The testbench drives ``naivasha_qff`` at its ports only and compares every
sample stream and every APB response with a reference model written from the
specification. The model follows the execution rules cycle by cycle. An APB
write reaches the ``clk`` domain at an unknown edge between its setup phase
and ``PREADY``, so the model carries one state for each possible edge and
drops those that disagree with what the ports show. Outside such windows the
comparison is exact.

Runs
----

The bench has twelve runs, selected by ``+test`` and ``+seed``; a run may
name several tests joined by ``+``, each later one starting after both
resets. Together they take about 9 s of Verilator time. Every timeline that
the bench starts is first held to the specification's timeline rules, and a
run fails on a timeline that breaks one, so the model is never compared on a
timeline whose gaps it does not model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives and checks
   * - ``workload``
     - every channel sustained, branches every 16 cycles, back-to-back
       pulses; prints ``FIGURE stream_duty_pct``, ``branch_latency_cycles``
       and ``branch_interval_cycles`` and gives the activity for power
   * - ``delays``
     - every delay 0 to 15 on each module, and delay changes while results
       flow
   * - ``r1``
     - multi-word alternatives with refills and APB reads of the same
       waveform SRAM on every channel, offset-0 alternatives, timeline reads
       against channels that fetch at the stretch rule's bound
   * - ``r5``
     - two-word pulses back to back on both channels of a pair with APB to
       that pair's SRAMs; every access phase is asserted to end within 16
       ``pclk`` cycles
   * - ``notwaiting``
     - results while a channel is not armed, valids of modules no select
       names, rows with no select, WAITs with each high time bit, long pulses
       stopped in mid-pulse
   * - ``apberr``
     - every ``PSLVERR`` case, refused writes read back unchanged, RUN, STOP,
       DONE and the decision count, timeline reads against fetching channels;
       waveform reads of every channel, armed at a row whose first words
       are refilled, take at most one wait state more than reads of stopped
       channels (the refill ends after its four reads)
   * - ``resets``
     - each reset alone in mid-traffic and both together at 60 ns, from a
       random start, swept over every cycle of a crossing transfer, with an
       access in the first cycle after each reset; ``DELAY_0`` written and
       read back at its reset value after ``rst_n`` alone, after odd and even
       numbers of accesses
   * - ``latebranch``
     - on every channel, a start WAIT, one to three WAITs that pass at once,
       a row, two such WAITs, a six-word PLAY and a second row, in both
       parities of the pair's slot counter; besides the model, each channel
       is asserted to show the 24 samples from the first row's pulse to the
       second's end without a gap. Then rows found by scout reads behind a
       full queue, with a timeline read of the channel's half that ages into
       the second row's word 1 slot as the head frees, over 16 trials
   * - ``scoutrow``
     - (in one run with ``latebranch``) on every channel, a start WAIT, two
       two-word PLAYs, three WAITs that pass at once, a row, a WAIT, a
       six-word PLAY, a WAIT and a second row, and the same without the
       second PLAY, so that scout reads find the first row; in both
       parities of the pair's slot counter, with rows of no select or with
       selects while every module is valid, and with and without
       back-to-back reads of each channel's own timeline half around its
       run; besides the model, each channel is asserted to show its 28 (24)
       samples without a gap from the first PLAY, with the rows deciding
       when the execution rules give. The rule checker takes both
       timelines as legal and refuses the case that is legal only if the
       row bound did not hold for a stretch that begins after the start
       WAIT
   * - ``fetchrate``
     - first the rule checker on timelines that the rules refuse (among
       them those that played late with looser bounds); then edge timelines
       that bring a row to its bound, and random timelines at the bounds of
       every rule with restarts and a stop in mid-timeline, on every channel,
       while APB reads of each running channel's own timeline half follow
       each other and take aged slots
   * - three more
     - ``delays+resets``, ``r5+fetchrate`` and ``r1+notwaiting`` with other
       seeds

``latebranch`` fails on the RTL before the scout reads: with three WAITs the
second row's pulse comes a cycle late on every channel, as the smp_vld
assertion reports (``late branch, channel 1, cycle 19229 (sample 16 of the
run ...): vld 0``). ``scoutrow`` fails on the RTL before the marker without
a read and the head's freed place: row 2's first sample is missing on the
channels of one slot phase at both sizes (``scoutrow, channel 1, cycle 26375
(sample 24 of the run from cycle 26351): vld 0``). ``fetchrate`` and
``scoutrow`` with twelve further seeds each pass at both sizes.

The figures of the workload run are 100% stream duty, 5 cycles of branch
latency and 16 cycles of branch interval. Line and branch coverage of all
runs passes the 90% bar (the only line not reached is the ``test_mode``
branch of the reset synchronizer). Since the RTL freeze, CI runs the
coverage check with the bench and the mutants (``make ci``).

The eight-channel derivative runs the same bench: ``design_ch8.json`` sets
the define ``QFF_N_CH`` to 8 for the RTL and the testbench alike, and the
bench overrides no parameter. At eight channels every run passes, the
workload run gives the same figures on all eight channels, and the
coverage and mutant bars pass (``signoff run signoff/naivasha_qff_ch8.toml
--only mutants,coverage``). Both sizes' draws leave the same five survivors,
each of a kind in the table below: a channel's APB read data not zeroed on
a write (``mem_read_done``), the read enable high during a write to a
timeline SRAM, the aging of a waveform APB access changed
(``apb_age_q[3]``), the queue count without reset, and the ``test_mode``
bypass of the bridge reset. The derivative's draw also took the grant of
an in-order read during a second word's read, which survived until the
``latebranch`` run had its scouted-row trials, and the base's draw took the
refill counter's bit 2 stuck at 0 in one channel, which survived until
``apberr`` read every channel's waveform SRAM while it waits armed at a
refilled row.
CI runs the derivative's bench (``make derivative-bench``) beside the
base's.

Mutants
-------

Survivors of the sign-off draws got better tests where a port can show them.
These stay, each for the reason given:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason it survives
   * - read enable high during an SRAM write
     - The read register then holds the written word, but no fetch or APB
       read uses that cycle's data.
   * - waveform read data not zeroed on a write
     - The register bank answers a write with zero data.
   * - waveform APB access never ages
     - Refill takes its four reads within 8 cycles of an APB request, so the
       aged case never arises on the waveform SRAM.
   * - ``fired_q`` without reset
     - The core reset spans at least two clock edges, which load zero. Only
       ``test_mode`` with no clock edge in reset shows it.
   * - refill read not cancelled by a stop
     - A start clears every loaded flag, so the word is read again.
   * - ready synchronizer stuck at 1
     - Only an access in the 3rd or 4th ``pclk`` cycle after reset changes,
       which the interface specification allows either way.
   * - fetch timing mutants of earlier draws (an aged APB access blocking
       the other channel's fetch, fetch after STOP)
     - The first only takes one more fetch slot for each aged access: a copy
       of the current RTL with that change passed ``fetchrate`` and
       ``scoutrow`` with seeds 1 to 16 each at seven channels, so fetch keeps
       the rules' bounds with those slots lost too, and no port shows it.
       The second fetches words behind a STOP, which are never played. The
       third of these earlier survivors, every entry through the queue, is
       caught by ``latebranch``.
   * - queue count ``count_q`` without reset
     - A start clears the queue, and no channel runs between a reset and its
       start.
   * - ``test_mode`` bypass of the bridge's clk-side reset stuck at 0
     - The functional runs hold ``test_mode`` at 0, and the scan shift
       simulation holds both resets high.
   * - timebase bit 22 never carries
     - Needs 2^22 cycles, beyond the bench's time budget.

Own checks
----------

``scripts/xcheck.sh`` runs the RTL in Icarus from unknown state with both
resets held 60 ns, and fails on an unknown ``smp_vld``, ``smp_dat`` of an idle
channel, ``scan_out``, ``apb_pready``, ``apb_pslverr`` or ``apb_prdata``
after reset. It was seen to fail on a copy of the RTL with one reset removed.

``make reset-check`` (``scripts/reset_check.py``) reads the RTL of both sizes
with Yosys and checks the reset structure. No register that reaches an SRAM
input through logic may have an asynchronous reset, unless that reset comes
from a register on the same clock that has none (the core reset's clocked
copy). Each reset port, asserted alone in functional mode, may clear at once
only registers of its own clock. Both checks failed on the RTL before the
reset repairs, where the bridge reset of each side was the AND of both ports
and rst_n cleared 21 register groups of the sequencers, pairs and bank at
once, and each failed on a copy of the current RTL with one such register
put back. They read the RTL, not the netlists, and do not cover ``test_mode``.

``make reset-check`` then proves with SymbiYosys
(``scripts/reset_gate.sby``, k-induction) that the SRAM access enable of the
clocked reset is low while its reset output is low and in the cycle before
it falls. The proof fails on copies with either half of the enable left
out.

The sign-off's timing does not follow paths through reset pins. The targets
script (``make checks``) therefore times the clocked reset's paths through
the registers' reset pins into every SRAM input, for hold and setup at both
corners. Setup is timed to the second edge after the clear starts, since the
proof above keeps the enable low at the first; hold to the edge at which it
starts.
