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

The routed database of run route-09 (GDS drawn by KLayout with Metal2,
Metal4 and Metal5; Metal1 and the TopMetal1 straps are left out): four pair
bands from north to south, the timeline and waveform SRAM columns (green)
with the 30 um channel between them, the west column and the datapath
column against the east edge, and the strips' Metal5 routing (yellow).

## RTL freeze

The RTL is frozen at commit `08b5358`. No run since has called for an RTL
change: the misses were in the clock tree, the repair and the routing. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Targets and figures

Figures come from run route-09: the flow of commit `b8d3ee9` (8 threads),
whose clock tree, global and detailed route are run route-07's and whose
finish-stage ECO is route-09's, the whole `signoff run` on its final
database (`runs/signoff-route-09.txt`, figures in `runs/signoff.csv`) and
the own checks (`make checks`). See `runs/runs.rst` and the run records.

| Target | Limit | Measured (route-09) | Status |
|---|---|---|---|
| Stream duty while a pulse plays | 100% | 100% (workload run) | met |
| Branch latency, result to first sample, delay 0 | 5 cycles | 5 cycles | met |
| Branch interval accepted on every channel | 16 cycles | 16 cycles | met |
| Bench, coverage, gate-level simulation | pass | pass | met |
| Mutants | 26 of 30, 14 of 20 | pass (four survivors of the draw, argued in the verification notes) | met |
| Placed cells | about 31,000 | 50,592 instances in the routed database, with about 1,500 shared tie cells and the repair and tree buffers, at `N_CH` = 7, the smallest count allowed | estimate, see below |
| Synthesized cells (size check) | 93,000 | 36,859 | met |
| Core outline | 1.5:1 at 52% | 2355.8 x 1572.5 um, 1.498:1, 51.93% | met |
| Die area (limits) | at most 3,800,000 um2 | 3,790,100 um2 | met |
| `func` setup at slow, routed and extracted | 0 | +0.004 ns | met |
| Hold, recovery and removal, both modes and corners | 0 | +0.087 ns at fast | met |
| Slew and capacitance | Liberty and 1.2 ns | 1 pin: an SRAM `A_DIN` at 0.710 ns against its 0.5952 ns limit; capacitance and fanout pass | open |
| Antenna | 0 | pass | met |
| Routing (sign-off check) | 0 | pass | met |
| Clock slew at typical | 150 ps | pass | met |
| Port registers near the mean clock arrival | 0.5 ns | pass | met |
| Clock insertion, `clk` | reported | 2.730 ns mean at slow (2.197 to 3.155), 1.191 ns at fast | see integration notes |
| Register spread, `clk` | aim about 0.4 ns | 0.959 ns at slow, 0.412 ns at fast | aim missed |
| SRAM clock lead on its registers, slow | 0.85 ns | 0.970 ns or more to the earliest register | met |
| SRAM input hold, both corners | 0 | 0.786 ns or more slow, 0.333 ns or more fast | met |
| Hold buffers, share of cell area | under 8% | 0.90% (622 cells) | met |
| IR drop | 3% | 0.19% on VDD, 0.15% on VSS | met |
| Power on the sign-off workload | reported | 92.3 mW | reported |
| LVS, DRC | pass | pass (DRC 4,962 s; the sign-off notes that density was not checked) | met |
| Whole sign-off, both modes | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, electrical open (1 pin) | open |
| Second stepping ECO | 3% of instances, SIGNOFF PASS | estimate 0.34% on route-09 (173 nets over 0.8 ns, no hold miss at 60 ps); the ECO stage's trial on route-06's database routed clean at 0.97% touched but left one antenna net, setup -0.375 ns and 470 pins over 0.8 ns (`eco/README.md`) | open |

The placed-cell figure is above the 31,000 estimate because a channel came
out at about 4,500 synthesized cells. Seven is the lowest channel count that
the architecture accepts, so no function was cut to approach the number.

## What is closed and what is open

The design is not signed off. The whole sign-off of run route-09 gives
SIGNOFF OPEN: 28 checks pass, DRC and LVS among them, and electrical is
open, because one SRAM input pin is 0.115 ns over its slew limit. The
item stands in `signoff/pending`. DRC density was not checked by the
sign-off.

Closed since route-03 (records in `runs/`):
- parasitics (rc-01): the flow's extraction equals the sign-off's, so the
  ECO repairs on the sign-off's figures (route-06: -0.457 against -0.45749
  ns; route-09's +0.004 ns is the sign-off's too)
- routing, LVS and DRC (route-05 to route-09): 20 um cell-free channels along
  the SRAM columns' outer edges; the sign-off's routing check and LVS pass
  on route-06 to route-09, and DRC passes on route-06 and route-09
- clock tree (cts-02, route-07): one tap per column in each band; leaf
  buffers beside their sinks, far sinks split and the pclk root split to
  the fanout limit, which took the clock pins at typical under 150 ps
- SRAM outputs buffered beside the pin (route-07): no capacitance miss
- setup (route-07 to route-09): repair on the global routes (-1.160 to
  -0.029 ns before detailed routing), SRAM clock leads cut to what the
  input hold needs, buffers beside weak drivers on setup paths
- antenna (route-07): rounds while antenna nets are left, none at the end
- hold: repaired 0.1 ns beyond the SDC before the ECO's reroute (route-08
  showed 0.04 ns was not enough)

Open:
- electrical: one slew pin, pair 0 channel 1's waveform SRAM `A_DIN[9]`,
  whose write-data net runs round the SRAM; it crosses the ECO's trigger
  only after the reroute. A repair after the reroute, or a buffer beside
  every SRAM input whose net leaves the SRAM's side, is the next step.
- setup margin: +0.004 ns, on the same path into pair 3's timeline SRAM's
  write enable that limited every run
- register spread: 0.959 ns at slow against the aim of about 0.4 ns; the
  middle bands' timeline and waveform trees spread 0.6 to 0.84 ns inside
  themselves
- the router's checker leaves 26 markers after the ECO, which the sign-off's
  routing check does not find
- the second stepping ECO: its route from a fresh global route is clean,
  but one clock antenna net, setup and the 0.8 ns slew target are left
  (`eco/README.md`); then its sign-off, the views of both databases and
  release 1.0

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | reference model, testbench and its test inputs |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | own checks (floorplan, scan shift, targets, ECO estimate), views, pin table, congestion maps |
| `eco/` | the second stepping ECO |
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
| `make views` | hand-off views of the final database in `build/views/base` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) |
| `make pin-table` | the pin table of the final database |
| `make eco` | the second stepping ECO on the final database (first version, see `eco/README.md`) |

`build/` holds everything generated. Nothing generated is committed except the
layout picture and short report excerpts in `runs/`.
