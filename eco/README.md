# Second stepping ECO

The second stepping's aging rules raise the hold uncertainty to 60 ps on
every clock, in both modes and at both corners, and lower the max
transition on core nets to 0.8 ns. Setup uncertainty stays 0.21 ns.

This is a timing ECO on the base's routed database. It needs no RTL patch:
the RTL, the base constraints and the flow scripts stay as they are, and
the function is the base's (equivalence against the base's synthesized
netlist).

| File | Contents |
|---|---|
| `run.tcl` | entry: sources `eco.tcl` and prints the Tcl stack if it stops on an error |
| `eco.tcl` | the ECO on `6_final.odb` of the base (`ECO_BASE_DB`), written to `build/eco` (`ECO_OUT`) with `eco_report.txt` |
| `extract.tcl` | extraction of a written database in a session of its own |
| `eco.mk` | `make eco`: the ECO (pinned to 8 threads) and its GDS, streamed by KLayout as ORFS streams it |
| `naivasha_qff_eco_func.sdc`, `naivasha_qff_eco_shift.sdc` | the base mode SDC, then 60 ps hold uncertainty and `set_max_transition 0.8` |
| `../signoff/naivasha_qff_eco.toml` | its sign-off: the ECO's database and GDS, the ECO SDCs, `[frozen]` on the base database, goals |
| `../scripts/eco_targets.tcl` | hold buffers under 8% of the cell area (`ECO_DB`, `ECO_HOLD_SHARE_MAX`), and the verdict of the ECO's report beside the database (rules met on the last extraction, clock nets' wires among them) |

## Eight-channel derivative

`make eco CHANNELS=8` runs the same ECO on the derivative's final database
in `build/flow_ch8` and writes it to `build/eco_ch8`. Before the ECO starts,
`scripts/eco_estimate.tcl` estimates on that database the share of
instances that the ECO will touch, and keeps its output as
`build/eco_ch8/estimate.txt`. An estimate over 3%, or one that cannot run,
stops the target and is kept as `estimate-failed.txt`. The derivative's ECO
is signed off by `signoff/naivasha_qff_ch8_eco.toml`, whose limits are the
derivative's with the same two changes, and `make eco-checks CHANNELS=8`
checks its hold buffers.

Two route options of `eco.tcl` are set for the derivative alone
(`ECO_OPTIONS` in `eco.mk`); the seven-channel ECO leaves them unset and
runs release 1.0's commands:

| Option | Effect | Why (run) |
|---|---|---|
| `ECO_GRT_ALLOW_CONGESTION=1` | the round's `global_route -end_incremental` keeps its first pass (`-allow_congestion`); guides that a later incremental route marks congested are written again unmarked before each detailed route | with the base's wires counted as obstructions, the incremental route took 39 minutes over four passes and 2,392 nets where 795 had changed, and the detailed route then needed 30 iterations and left 2 shorts (ch8-eco-02); the antenna repair's route marked 348 guides congested, which the detailed router refuses (DRT-0352, ch8-eco-03) |
| `ECO_CLEAN_MARGIN=3` | a clean-up after a route that left violations also removes the wires of the signal nets of every standard cell within 3 um of a violation (6 um on the second attempt) | routing only the named nets again put them back beside the same register and tie cell over an SRAM's outputs (ch8-eco-02) |

With the first option, some changed nets come out long in the first
round (setup -0.645 ns at slow after round 1 of ch8-eco-03); the second
round mends them.

## Conditions

| Condition | Where it is judged |
|---|---|
| clock tree frozen | `eco.tcl` holds clock nets and tree buffers and stops if a clock net or a cell driving one changed, and compares every clock net's wires with the base's after each round (a difference fails its rules); `scripts/eco_targets.tcl` fails when the rules are not met; sign-off `frozen` (`clock_tree`) judges cells and connections, not wires |
| at most 3% of the base's instances added, resized or moved | `eco_report.txt`; sign-off goal `eco_touched_pct` |
| function unchanged | sign-off `equiv` against the base's netlist, `frozen` (`logic`) |
| no new setup violation at slow | sign-off goal `setup_slack_ns` at least 0 |
| hold buffers under 8% of cell area | `scripts/eco_targets.tcl` |

## Steps of `eco.tcl`

1. The base database is read, and its wires are extracted in a session of
   their own (`extract.tcl`, with the flow's `layer_rc.tcl`); the SPEF is
   copied for each corner with the sign-off's capacitance factor (slow
   1.12, fast 0.88) and read. The extraction runs outside the ECO's session
   because it drops the router's patches from the wires it reads.
2. Fillers removed; the functional ECO SDC read again once the clocks
   propagate. Clock nets and the tree's buffers and inverters are held.
3. Rounds, each of them:
   - `global_route -start_incremental` before any change;
   - from the second round on (`ECO_MEND_FROM_ROUND`, 2), slew mended on
     the read parasitics: each pin over 0.72 ns (0.8 ns less a 10% margin)
     gets its driver sized up, or, where no larger cell may be used (flops
     keep their size) or the driver is fed by a net that reaches an SRAM
     pin, a `buf_4` beside the driver that takes its loads; SRAM inputs
     over 0.55 ns get a `buf_4` beside the pin;
   - `repair_design` (without `sg13g2_buf_1`) for what is left, with the
     nets that are over the fanout of 8 only by antenna diodes held;
   - setup repair by upsizing alone, then hold repair with scan enable and
     test mode released, so that the shift paths are repaired too;
   - unchanged cells locked for `detailed_placement`; the script stops if
     a clock net or a cell driving one has changed;
   - the wires of the nets whose pins were added, resized or reconnected
     are removed, `global_route -end_incremental`, the guides of every
     clock net widened by the global routing cells that its base wires
     cross (on each layer, a via's cell on both of its layers), and
     `detailed_route`,
     which routes those nets and keeps every other wire; where the router
     stops on a pin without an access point (DRT-1231), that pin's net
     loses its wires too and the router runs again (up to five times);
     violations left after a route have the signal nets that the router's
     report names lose their wires (and, with `ECO_CLEAN_MARGIN`, the nets
     of the cells near them), and the router runs again (up to two
     times);
     antenna passes follow while antenna nets are left (up to five, ratio
     margin 10, all placed cells locked);
   - the clock nets' wires are compared with the base's (wire length on
     each layer and the vias), and each net that differs is reported; a
     clock net that carries an antenna diode of the ECO is reported apart;
   - the database is written and extracted again, and the round ends the
     loop when no pin is over its slew limit at either corner, setup at
     slow and hold at both corners are met and no clock net without an
     ECO diode differs from the base (up to four rounds, `ECO_ROUNDS`).
4. Fill, `global_connect`, database and DEF written; touched instances
   counted against the base, and the hold-buffer share.

The script fails when the clock tree's cells or pins changed or the
route is not clean. The clock nets' guides are widened because the
detailed router routes again, inside the net's guides, a kept net that it
rips up while repairing a violation, and in the ECO's session those guides
come from its own global route, which counts the base's wires as
obstructions: in run eco-03 one clock net of the base came out of round 1
longer (0.138 to 0.531 pF) with no step of the ECO having removed its
wires, and four leaf buffers' inputs read 1.25 ns at slow. The fourth
round comes from the same run, whose four APB pins read 0.81 ns after the
third. A
failed run leaves `6_final-failed.odb`.

## History

Routing only the touched nets did not converge on run route-03's database,
because kept wires with point extensions stopped the detailed router
(DRT-1010) and, routed again, left 524,411 violations. A version that
routed the whole block again from a fresh global route was tried on
route-06's database: the route was clean and the repair touched 0.97% of
the instances (1.34% with 186 antenna diodes), but one clock leaf antenna
net was left at a Metal2 ratio of 203.15 against 200, setup was -0.375 ns
and 470 pins were still over 0.8 ns; it took 3 h 21 min.

On route-09's database with the base's touch-up, the router of this
machine's OpenROAD routed the touch-up's nets with every other wire kept
and no DRT-1010, so the ECO went back to routing only what it changes. In a
first trial of this version (repair_design alone, no slew mending, no
antenna repair on the global route), round 1 touched 405 cells and
rerouted 857 nets; routed and extracted, setup was +0.155 ns, hold +0.181
ns at slow and +0.056 ns at fast, and 69 pins were still over 0.8 ns at
slow, the worst 1.86 ns on scan flops' Q nets 300 um long, which
repair_design had not seen on its estimates. The slew mending on the read
parasitics comes from that trial.

Two runs on route-10's base with the slew mending stopped early; both put
antenna diodes in on the global route (ratio margin 50), which the trial
had not. In the first, the router stopped on pins without access
(DRT-1231) on five pins, one of them a clock buffer's output; the retry
that removes those nets' wires comes from it. The second also removed the
wires of every cell beside a changed cell: the router's first iteration
stood at 119,818 violations at 30% and stopped on DRT-1231 three times (17
pins). The diodes on the global route and the neighbours' rerouting were
taken out again.

## Runs on route-10's base

Run eco-01 (`runs/eco-01-second-stepping.rst`), with the script of commit
`d25391d`, mended slew in its first round on 411 drivers of the base's 847
pins over the limit. Its router ended 30 iterations at 6 violations with
30 antenna nets, and after an antenna pass 15 shorts stood in one spot:
four of the base's SRAM write-data nets, routed again whole, ran over pair
2's channel 1 SRAM and onto its own Metal4 supply pins. The run stopped
with its session and wrote no database.

Run eco-02 (`runs/eco-02-second-stepping.rst`), with the script of commit
`59724f8`: round 1 (repair_design, setup and hold repair) changed 405
cells and routed 857 nets again, clean after 14 iterations and one antenna
pass; its extraction left 69 pins over 0.8 ns. Round 2 mended them on
that extraction (19 drivers sized up, 29 buffers; 48 cells, 97 nets),
routed clean, and the extraction after it met every rule: setup +0.151 ns
at slow, hold +0.180 ns at slow and +0.061 ns at fast, no pin over its
slew limit. The ECO touched 453 instances (0.90% of 50,593; 0.96% with
its 35 antenna diodes) and left the clock tree as it was; hold buffers are
0.91% of the cell area. The sign-off of that database is in the record.

## Own target script

`scripts/eco_targets.tcl` (`make eco-checks`) passes on run eco-02's
database (0.91%). It was seen to fail with a limit of 0.5%
(`ECO_HOLD_SHARE_MAX=0.5`) and with a database that does not exist
(`ECO_DB=/nonexistent.odb`), exit code 1 both times. Its check of the
ECO's verdict fails on run eco-04's database (rules not met, 206 clock
nets' wires differ), fails on a copy with no report beside it, and passes
on a copy whose report was edited to read "yes" (exit codes 1, 1 and 0).
