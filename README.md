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

The routed database of run route-10 (GDS drawn by KLayout with Metal2,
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

Base figures come from run route-10: the flow of commit `af48433` (8
threads), whose clock tree, global and detailed route are run route-07's,
whose finish-stage ECO is route-09's and whose touch-up is route-10's; the
whole `signoff run signoff/naivasha_qff.toml` on its final database
(`runs/signoff-route-10.txt`, figures in `runs/signoff.csv`) and the own
checks (`make checks`). The second stepping's figures come from the ECO run
named in its column. See `runs/runs.rst` and the run records.

| Target | Limit | Base (route-10) | Status |
|---|---|---|---|
| Stream duty while a pulse plays | 100% | 100% (workload run) | met |
| Branch latency, result to first sample, delay 0 | 5 cycles | 5 cycles | met |
| Branch interval accepted on every channel | 16 cycles | 16 cycles | met |
| Bench, coverage, gate-level simulation | pass | pass | met |
| Mutants | 26 of 30, 14 of 20 | pass (four survivors of the draw, argued in the verification notes) | met |
| Placed cells | about 31,000 | 50,593 instances in the routed database, with about 1,500 shared tie cells and the repair and tree buffers, at `N_CH` = 7, the smallest count allowed | estimate, see below |
| Synthesized cells (size check) | 93,000 | 36,859 | met |
| Core outline | 1.5:1 at 52% | 2355.8 x 1572.5 um, 1.498:1, 51.93% | met |
| Die area (limits) | at most 3,800,000 um2 | 3,790,100 um2 | met |
| `func` setup at slow, routed and extracted | 0 | +0.005 ns | met |
| Hold, recovery and removal, both modes and corners | 0 | +0.085 ns at fast | met |
| Slew, capacitance, fanout | Liberty and 1.2 ns | pass; worst SRAM input 0.496 ns against 0.5952 ns | met |
| Antenna | 0 | pass | met |
| Routing (sign-off check) | 0 | pass; the router's own markers 0 | met |
| Clock slew at typical | 150 ps | pass (58.6 ps worst) | met |
| Port registers near the mean clock arrival | 0.5 ns | pass (0.478 ns worst at slow) | met |
| Clock insertion, `clk` | reported | 2.731 ns mean at slow (2.198 to 3.152), 1.192 ns at fast | see integration notes |
| Register spread, `clk` | aim about 0.4 ns | 0.955 ns at slow, 0.411 ns at fast | aim missed |
| SRAM clock lead on its registers, slow | 0.85 ns | 0.970 ns or more to the earliest register | met |
| SRAM input hold, both corners | 0 | 0.787 ns or more slow, 0.334 ns or more fast | met |
| Hold buffers, share of cell area | under 8% | 0.90% (622 cells) | met |
| IR drop | 3% | 0.19% on VDD, 0.15% on VSS | met |
| Power on the sign-off workload | reported | 92.35 mW | reported |
| LVS, DRC | pass | pass (DRC 3,998 s; the sign-off notes that density was not checked) | met |
| Whole sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks | met |

The second stepping (aging rules: 60 ps of hold uncertainty, 0.8 ns of
slew on core nets) is a timing ECO on route-10's database (`make eco`,
`eco/README.md`), signed off by `signoff/naivasha_qff_eco.toml`. It is not
signed off: the run of the ECO script of commit `d25391d` was still in its
first round's antenna passes, with 15 router shorts in one spot, when this
commit landed.

| Target (second stepping) | Limit | Measured | Status |
|---|---|---|---|
| Instances touched | at most 3% of the base's | 416 cells added or resized in round 1 (0.82% of 50,593), 884 nets routed again; antenna diodes not yet counted (run eco-01, unfinished) | open |
| Slew on core nets, slow | 0.8 ns | 847 pins over on the base; repair not yet extracted | open |
| Hold at 60 ps, both corners | 0 | +0.193 ns slow, +0.065 ns fast on the base (the ECO's extraction); hold repair added 3 buffers | open |
| Setup at slow | no new violation | +0.005 ns on the base | open |
| Hold buffers | under 8% of cell area | 0.90% on the base | open |
| Whole sign-off of the ECO | SIGNOFF PASS | not run | open |
| Hand-off views | base and ECO | base views built (`make view-files pin-table`, route-10); ECO views wait for the ECO | open |
| Release 1.0 | both configurations signed off | base release run passes (`runs/signoff-route-10-release.txt`); the ECO is not signed off, so 1.0 is not released | open |

The placed-cell figure is above the 31,000 estimate because a channel came
out at about 4,500 synthesized cells. Seven is the lowest channel count that
the architecture accepts, so no function was cut to approach the number.

## What is closed and what is open

The base design `naivasha_qff` is signed off: the whole sign-off of run
route-10 (flow commit `af48433`) gives SIGNOFF PASS with 29 checks passed,
DRC and LVS among them, and the pending list is empty. DRC density is not
checked by the sign-off. That run was made on the database that the stage
stamps built in a working `build/` (route-07's tree and routes, route-09's
ECO, route-10's touch-up); one `make signoff` from a clean checkout, which
rebuilds every stage, was not run.

Closed (records in `runs/`):
- parasitics (rc-01): the flow's extraction equals the sign-off's, so the
  ECO repairs on the sign-off's figures
- routing, LVS and DRC (route-05 to route-10): 20 um cell-free channels
  along the SRAM columns' outer edges; routing, LVS and DRC pass
- clock tree (cts-02, route-07): one tap per column in each band; leaf
  buffers beside their sinks, far sinks split, the pclk root split to the
  fanout limit; clock pins at typical under 150 ps
- electrical (route-07, route-10): SRAM outputs buffered beside the pin,
  and a touch-up after the ECO's reroute that mends, on the final wires,
  every input still near its limit and routes only those nets
- setup (route-07 to route-10): repair on the global routes, SRAM clock
  leads cut to what the input hold needs, buffers beside weak drivers
- antenna (route-07): rounds while antenna nets are left
- hold: repaired 0.1 ns beyond the SDC before the ECO's reroute

Open:
- setup margin: +0.005 ns at slow (met, but thin)
- register spread: 0.955 ns at slow against the aim of about 0.4 ns; the
  middle bands' timeline and waveform trees spread 0.6 to 0.84 ns inside
  themselves
- the second stepping ECO (`eco/README.md`, run record eco-01): the
  script now routes only what it changes; its first round on route-10's
  base (416 cells, 884 nets) ended the router's 30 iterations at 6
  violations with 30 antenna nets; after an antenna pass 15 shorts were
  left in one spot (x 1647 to 1746 um, y 520 to 525 um, four repair nets
  against the Metal4 straps) and 1 antenna net, and a second pass was
  still routing at landing. Then its sign-off, the ECO's views and the pin-order
  comparison (`make views`), and release 1.0.
- one `make signoff` from a clean checkout, which rebuilds both databases
  and runs both sign-offs and every own script, has not been run (about
  five hours of flow and sign-off on 8 threads)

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
| `make final` | the flow to GDS (clock tree, route, the finish stage's timing ECO and touch-up, GDS) |
| `make checks` | the own checks on the newest stage database |
| `make eco` | the second stepping ECO on the final database, in `build/eco` (see `eco/README.md`) |
| `make eco-checks` | the ECO's own target script (hold-buffer share) |
| `make signoff` | the flow to GDS, the ECO, `signoff run` on `signoff/naivasha_qff.toml` and `signoff/naivasha_qff_eco.toml`, the own checks of both and `runs/latest.rst` |
| `make views` | hand-off views of the base and the ECO databases in `build/views/base` and `build/views/eco` (GDS, LEF, Liberty per corner each in a session of its own, netlists with and without supply pins, SPEF per corner, SDC per mode, pin table), and a check that both pin orders agree |
| `make pin-table` | the pin table of the base's final database |

`build/` holds everything generated. Nothing generated is committed except the
layout picture and short report excerpts in `runs/`.
