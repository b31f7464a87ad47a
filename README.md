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
The specification's twelve SRAMs belong to eight channels; seven is the
count nearest the planned cell number (see the integration notes).

![layout](runs/layout.png)

The routed database of run route-02 (GDS drawn by KLayout): four pair bands
from north to south, the timeline and waveform SRAM columns with the channel
between them, the west column and the datapath column against the east edge.

## RTL freeze

The RTL is frozen at commit `08b5358`. The first full pass (runs grt-02 to
route-02) called for no RTL change: its misses are in the clock tree, the
fanout trees and routing, not in the logic. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and figures

Function figures come from the whole `signoff run` of the routed database of
run route-02 (RTL of `08b5358`). Layout figures come from the flow at commit
`bbb355a`: the tree and global route of run route-02, its detailed route and
the ECO of the finish stage, the own checks (`make checks`) and the whole
sign-off run on its `6_final` database (see `runs/runs.rst` and
`runs/route-02-eco.rst`).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Stream duty while a pulse plays | 100% | 100% (workload run) | met |
| Branch latency, result to first sample, delay 0 | 5 cycles | 5 cycles | met |
| Branch interval accepted on every channel | 16 cycles | 16 cycles | met |
| Bench, twelve runs | pass | pass | met |
| Line and branch coverage | 90% | pass (3 of 3 items) | met |
| Mutants | 26 of 30, 14 of 20 | pass (survivors in the verification notes) | met |
| Gate-level simulation, synthesized and final netlists | pass | pass (24 of 25 items; the 25th is the pending list) | met |
| Placed cells | about 31,000 | 47,297 instances in the routed database, of them 9,700-odd buffers from repair and the trees (run route-02), at `N_CH` = 7, the smallest count allowed | estimate, see below |
| Synthesized cells (size check) | 93,000 | 36,859 (35,207 without buffers and ties) | met |
| Core outline | 1.5:1 at 52% | 2222.9 x 1485.5 um, 1.496:1, sized at 51.87% of synthesized cells and SRAMs | met at sizing |
| Utilization of the floorplan database | 52% | 58.25% with scan flops and tie cells | open |
| Utilization of the routed database | reported | 62.67% (cells 1,044,349 um2, SRAMs 1,024,986 um2, core 3,302,177 um2) | for the limits |
| SRAM spacing and orientation | 2 um, R0 or MX | pass (floorplan check, macros check) | met |
| `func` setup at slow, routed and extracted | 0 | -0.692 ns, 257 endpoints, TNS -33.1 ns (sign-off) | open |
| Hold, recovery and removal, both modes and corners | 0 | pass (sign-off) | met |
| SRAM clock lead on its registers, slow | 0.85 ns | 0.903 ns or more to the earliest register (target script, extracted) | met |
| SRAM input hold, both corners | 0 | 0.691 ns or more slow, 0.306 ns or more fast (target script) | met |
| Hold buffers, share of cell area | under 8% | 0.93% (594 cells) | met |
| Clock skew and insertion, `clk` | reported | 2.408 ns mean at slow (1.831 to 2.737), 1.106 ns at fast | see clocks |
| Port registers near the mean clock arrival | 0.5 ns | one of 279 at 0.590 ns (sign-off `clocks`) | open |
| Global route overflow | 0 | 0 | met |
| Detailed route violations | 0 | 189 after the ECO's route; sign-off `routing` lists 64 shorts | open |
| Antenna | 0 | 153 nets | open |
| Slew and capacitance | Liberty and 1.2 ns | 2,499 pins over slew at slow | open |
| Scan chains | 8, no clock mixing | 7 on `clk` (1,367 to 1,370 flops), 1 on `pclk` (90); all shift (gate-level simulation) | met |
| IR drop | 3% | pass (sign-off `ir`) | met |
| Whole sign-off, both modes | SIGNOFF PASS | not passed: antenna, electrical, slack, clocks, routing, LVS and DRC (18 Metal2 spacing errors, M2.b) fail (`runs/signoff-route-02.txt`, `runs/signoff.csv`) | open |
| Second stepping ECO | 3% of instances | 2.20%: no hold miss at 60 ps at either corner, 1,041 nets over 0.8 ns to resize (estimate script) | estimate met |

The placed-cell figure is above the 31,000 estimate because a channel came
out at about 4,500 synthesized cells. Seven is the lowest channel count that
the architecture accepts, so no function was cut to approach the number.
The count includes about 1,500 shared tie cells, because every flop of the
kit has a reset pin, and about 9,700 buffers that placement repair, the
clock trees and hold repair add.

## What is closed and what is open

The design is not signed off. The whole `signoff run` of run route-02 in
both modes (DRC included, 4,784 s for that check) gives SIGNOFF FAIL with 22
checks passed; its lines are in `runs/signoff-route-02.txt`, its figures in
`runs/signoff.csv`, and every failing check stands in `signoff/pending`.

Closed:
- specification, interface, design review table, reference model and
  testbench; all bench runs, coverage and mutant bars pass; gate-level
  simulation of the synthesized and final netlists passes
- RTL at full size, `N_CH` = 7 chosen from the trial synthesis; RTL frozen
- constraints for `func` and `shift`: the sdc, constrained and exceptions
  checks pass on the routed database
- floorplan with a 30 um channel between the SRAM columns, kept free of rows
  and TopMetal1 straps; shared units fenced to the west column; pair cells
  kept in their bands; scan in eight chains, each seen to shift
- a clock trunk of FIRM repeaters down the channel with one tree per band
  and early SRAM clock branches (R3 met on the routed database)
- the flow to GDS with a scripted timing ECO on the routed database (setup
  -1.316 to -0.214 ns on its own extraction, hold repaired)
- equivalence, RTL match, structure, crossings, placement, macros, grid,
  parasitics, corners, power and IR drop pass on the routed database
- CI: bench, mutants, coverage, flow to placement, early sign-off in both
  modes and the floorplan check

Open:
- routing: 189 router violations after the ECO, 64 shorts at sign-off, in
  the corners where an SRAM's pin edge ends beside the datapath column
  (bands 1 and 2) or the west column (band 1); the bands' read data, rows
  and broadcast all leave the strips there. Removing rows at those corners
  moved the overflow to the corners' edge (run grt-05). DRC (18 Metal2
  spacing errors at the west column's edge) and LVS (15 shorts) follow
  from them
- setup at slow: -0.692 ns from the APB command address to the pairs'
  read-data registers and the waveform SRAM addresses
- slew and capacitance on the long broadcast, write-data and reset fanout
  trees around the SRAM rows; the ECO leaves electrical repair out, since
  repair on extracted parasitics placed buffers whose new nets it could not
  see (run route-02)
- 153 antenna violations after detailed routing
- one port register 0.59 ns from the mean clock arrival (limit 0.5 ns)
- utilization with scan flops and ties at the floorplan (58.25% against 52%)
- the second stepping's ECO, hand-off views (LEF, Liberty, SPEF), and the
  routed outline in the limits
- four mutant survivors of the default draw, argued in the verification
  notes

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
| `make ci` | the test command: bench, mutants, coverage, flow to placement, early sign-off in both modes, floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | the flow to GDS (clock tree, route, timing ECO, fill and GDS stages) |
| `make checks` | the own checks on the newest stage database |
| `make signoff` | the flow to GDS, `signoff run`, the own checks and `runs/latest.rst` |

`build/` holds everything generated. Nothing generated is committed except the
layout picture and short report excerpts in `runs/`.
