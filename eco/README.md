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
| `clock_mend.tcl` | the clock wire mend after every detailed route: base wires back on the clock nets, the router's checker, the conflicting signal nets routed again |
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
     after every detailed route the clock wire mend (`clock_mend.tcl`)
     gives each clock net whose wire differs from the base's its base wire
     again, replayed from a second read of the base database and compared
     with it entry by entry, then runs the router's checker (`check_drc`)
     on the whole block; the signal nets that a violation names lose their
     wires and are routed again, and the mend repeats until the checker
     reads no violation (up to five checks, `ECO_MEND_ATTEMPTS`); a
     violation that names no signal net, or one left after the last
     check, fails the ECO;
     antenna passes follow while antenna nets are left (up to five, ratio
     margin 10, all placed cells locked), each route followed by the mend;
   - the clock nets' wires are compared with the base's (wire length on
     each layer and the vias), and each net that differs is reported; a
     clock net that carries an antenna diode of the ECO is reported apart
     (the mend leaves such a net's wire, which must reach the diode);
   - the database is written and extracted again, and the round ends the
     loop when no pin is over its slew limit at either corner, setup at
     slow and hold at both corners are met and no clock net without an
     ECO diode differs from the base (up to four rounds, `ECO_ROUNDS`).
4. Fill, `global_connect`, database and DEF written; touched instances
   counted against the base, and the hold-buffer share.

The script fails when the clock tree's cells or pins changed, or when the
route is not clean after the mend. A failed run leaves
`6_final-failed.odb`. The clock nets' guides are widened because the
detailed router routes again, inside a net's guides, a kept net that it
rips up while repairing a violation, and in the ECO's session those guides
come from its own global route, which counts the base's wires as
obstructions (run eco-03: one clock net of the base came out of round 1 at
four times its capacitance). With the guides widened the router still
changed 206 clock nets' wires within them (run eco-04), which is what the
mend undoes.

## Runs

Each run of the ECO has its record in `runs/` (eco-01 to eco-05 on the
base, ch8-eco-01 to ch8-eco-04 on the derivative), with what it changed
and why; `runs/runs.rst` lists them.

## Own target script

`scripts/eco_targets.tcl` (`make eco-checks`) passes on run eco-02's
database (0.91%). It was seen to fail with a limit of 0.5%
(`ECO_HOLD_SHARE_MAX=0.5`) and with a database that does not exist
(`ECO_DB=/nonexistent.odb`), exit code 1 both times. Its check of the
ECO's verdict fails on run eco-04's database (rules not met, 206 clock
nets' wires differ), fails on a copy with no report beside it, and passes
on a copy whose report was edited to read "yes" (exit codes 1, 1 and 0).
