# Naivasha-QFF

Naivasha-QFF is the measurement feedforward fabric of a qubit-control ASIC.
Four readout modules send discriminated qubit results on the west edge. The
block delays each module's stream by 0 to 15 cycles so that all four arrive
aligned, broadcasts the 32-bit result vector to every channel on the same
cycle, and lets each channel choose one of four prefetched pulses through a
16-entry branch table in one cycle. Samples leave on the east edge, one I/Q
sample per cycle per channel with no gaps, five cycles after the result bit
that chose them. An APB3 register bank on its own clock programs the delays,
the timelines and the waveforms.

It is one flat level, `naivasha_qff`, in IHP SG13G2 at 143 MHz (7.0 ns), with
seven channels, eleven 256x64 SRAMs and about 37,000 synthesized cells.

![placed layout](runs/layout.png)

The placed design of run place-04: four pair bands from north to south,
timeline and waveform SRAM columns, the west column and the datapath column
against the east edge.

## Targets and figures

Figures come from commit `81d13a1` unless a row says otherwise: the bench and
mutants from `make bench` and `make mutants`, placement from the CI run of a
clean clone (run place-04), and the clock tree from run cts-01. The runs table
in `runs/runs.rst` has the history.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Stream duty while a pulse plays | 100% | 100% (workload run) | met |
| Branch latency, result to first sample, delay 0 | 5 cycles | 5 cycles | met |
| Branch interval accepted on every channel | 16 cycles | 16 cycles | met |
| Bench, twelve runs | pass | pass, about 7 s | met |
| Line and branch coverage | 90% | pass | met |
| Mutants | 26 of 30, 14 of 20 | pass (survivors in the verification notes) | met |
| Placed cells | about 31,000 | 37,104 at `N_CH` = 7, the smallest count allowed | estimate, see below |
| Synthesized cells (size check) | 93,000 | 36,859 (35,207 without buffers and ties) | met |
| Core outline | 1.5:1 at 52% | 2222.9 x 1485.5 um, 1.496:1, sized at 51.87% of synthesized cells and SRAMs | met at sizing |
| Utilization with scan flops and ties, floorplan | 52% | 58.25% | open |
| SRAM spacing and orientation | 2 um, R0 or MX | pass (floorplan check) | met |
| `func` setup at slow, placed | within 5% of 7.0 ns | WNS -0.017 ns, TNS -0.027 ns | met |
| `func` setup at slow, after the tree | 0 | WNS -0.179 ns, TNS -0.679 ns (estimated parasitics) | open |
| Hold at both corners, after the tree | 0 with 40 ps | +0.039 ns (40 ps margin for the second stepping) | met before routing |
| SRAM clock lead on its registers, slow | 0.85 ns | 1.256 to 2.100 ns | met |
| Hold buffers, share of cell area | under 8% | 1.56% (1,017 cells) | met before routing |
| Scan chains | 8, no clock mixing | 7 on `clk` (1,367 to 1,371 flops), 1 on `pclk` (90), shift simulation passes | met |
| Early sign-off, both modes | pass | sdc, constrained, exceptions pass | met |
| Routing, DRC, LVS, IR drop, power, sign-off timing | SIGNOFF PASS | not run: no routed database yet | open |
| Second stepping ECO | 3% of instances | estimate 2.15% (1,040 slew nets, 0 hold endpoints at 60 ps) | estimate |

The placed-cell figure is above the 31,000 estimate because a channel came
out at about 4,500 cells. Seven is the lowest channel count that the
architecture accepts, so no function was cut to approach the number. The
placed figure includes 1,513 shared tie cells, because every flop of the kit
has a reset pin.

## What is closed and what is open

The design is not signed off. A whole `signoff run` on a clean clone of
`a8e5ed4` ends SIGNOFF OPEN: design, size, bench, coverage, mutants and goals
pass, gatesim passes on the synthesized netlist, and every check that needs
the routed database stands in `signoff/pending` with its reason.

Closed:
- specification, interface, design review table, reference model and
  testbench; all twelve bench runs, coverage and mutant bars pass
- RTL at full size, `N_CH` = 7 chosen from the trial synthesis
- constraints for `func` and `shift`; the early sign-off passes in both modes
- flow through placement with placed `func` timing within 5% of the period,
  shared tie cells, scan stitched into eight chains, floorplan check in CI
- clock tree with early SRAM clocks and timing repair at both corners
- own checks: four-state reset check in Icarus, gate-level scan shift, the
  target script and the ECO estimate, each seen failing on a bad input

Open:
- global route (it does not converge: congestion in the band strips, see run
  grt-01), antenna repair, detailed route, fill and GDS, and with them
  every layout, decks, timing and power check of `signoff run`
- the clock tree uses 2,994 large buffers (136,000 um2) with 2.93 ns of
  insertion and 0.86 ns of spread at the flops
- setup after the tree (-0.179 ns), in the decision fire fan-out into the
  sequencer and the APB response
- floorplan utilization counted with scan flops and ties (58.25%)
- RTL freeze, the routed outline for the limits, hand-off views and the
  second stepping's ECO
- the SRAM address paths still pass through 8 to 9 logic levels, which the
  early SRAM clock shortens by about 1 ns; they have slack today but are the
  first to check at sign-off

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | reference model, testbench and its test inputs |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | own checks: floorplan, scan shift, targets, ECO estimate |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the machine's tools and no others: `signoff` (the sign-off
command), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts with the `ihp-sg13g2` platform, KLayout, and the IHP
SG13G2 PDK under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow to placement, early sign-off in both modes, floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | the flow to GDS (clock tree, route and fill stages) |
| `make checks` | the own checks on the newest stage database |
| `make signoff` | the flow to GDS, `signoff run` and the own checks (not yet run to the end) |

`build/` holds everything generated. Nothing generated is committed except the
layout picture and short report excerpts in `runs/`.
