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
| `eco.tcl` | the ECO on `6_final.odb` of the base (`ECO_BASE_DB`), written to `build/eco` (`ECO_OUT`) with `eco_report.txt` |
| `eco.mk` | `make eco`: the ECO and its GDS, streamed by KLayout as ORFS streams it |
| `naivasha_qff_eco_func.sdc`, `naivasha_qff_eco_shift.sdc` | the base mode SDC, then 60 ps hold uncertainty and `set_max_transition 0.8` |
| `../signoff/naivasha_qff_eco.toml` | its sign-off: the ECO's database and GDS, the ECO SDCs, `[frozen]` on the base database, goals |
| `../scripts/eco_targets.tcl` | hold buffers under 8% of the cell area (`ECO_DB`, `ECO_HOLD_SHARE_MAX`) |

## Conditions

| Condition | Where it is judged |
|---|---|
| clock tree frozen | `eco.tcl` holds clock nets and tree buffers and stops if a clock net or a cell driving one changed; sign-off `frozen` (`clock_tree`) |
| at most 3% of the base's instances added, resized or moved | `eco_report.txt`; sign-off goal `eco_touched_pct` |
| function unchanged | sign-off `equiv` against the base's netlist, `frozen` (`logic`) |
| no new setup violation at slow | sign-off goal `setup_slack_ns` at least 0 |
| hold buffers under 8% of cell area | `scripts/eco_targets.tcl` |

## Steps of `eco.tcl`

1. Extraction with the flow's `layer_rc.tcl`, a copy per corner at the
   sign-off's capacitance factor (slow 1.12, fast 0.88); the functional ECO
   SDC read again once the clocks propagate.
2. Fillers removed. Nets that the repair touches are estimated from
   placement (the stored guides miss the antenna diodes' pins), and the
   others keep the extraction.
3. Slew repair to 0.8 ns (`repair_design`) without `sg13g2_buf_1`. Nets over
   the fanout of 8 only by their antenna diodes are held.
4. Setup repair by upsizing alone, then hold repair with scan enable and
   test mode released, so that the shift paths are repaired too.
5. Unchanged cells locked for `detailed_placement`. The script stops here if
   a clock net or a cell driving one has changed.
6. Every signal wire is removed, the clock nets' too, and the block is
   routed globally afresh. The incremental global route that the flow's ECO
   runs is not used, because it stopped with GRT-0183 (heap underflow) on
   route-06's database. Antenna diodes and jumpers then go in on the global
   route with a ratio margin of 50.
7. `detailed_route` of the whole block from these guides, then up to five
   antenna rounds. A round runs only while antenna nets are left, and it
   repairs with `repair_antennas -ratio_margin 10` and routes again. The
   clock tree is released for the antenna repairs, since a diode on a held
   net stops them (ODB-0373), and every placed cell is locked while they
   legalize their diodes. Diodes on clock nets are counted, and any other
   change of the clock tree stops the script.
8. Fill, `global_connect`, database and DEF written, extraction again for
   the report.

The script fails when the clock tree changed or the route is not clean.
A failed run leaves `6_final-failed.odb`.

## Open

Routing only the touched nets did not converge on run route-03's database,
because kept wires with point extensions stopped the detailed router
(DRT-1010) and, routed again, left 524,411 violations. The whole block is
therefore routed again now.

A trial on run route-06's database routed clean but did not finish. The
repair touched 484 of the base's 50,039 instances, which is 0.97%, with 354
buffers added, 130 cells resized and none moved. With the 186 antenna diodes
of the antenna repairs it touched 670 instances, or 1.34%. The global route
had no overflow. The detailed route went from 47,337 violations after its
first iteration to none after its 22nd, in 1 h 58 min on four threads. The
antenna rounds found 82, 4, 2, 1 and 1 nets, and the route of each round
ended without violations. One net is left, the clock leaf net
`clknet_5_1__leaf_clk_band_0_timeline_5_net_regs` at the clock pin of
`g_pair[0].u_pair/mem_rdata[25]$_DFF_PN0_`, with a Metal2 ratio of 203.15
against 200. The base has the same violation at 203.95. Each round put a
diode on the net, and none of them joined the violating Metal2 piece. The
script therefore stopped as not clean, and no GDS was written.

Extracted after the ECO, setup at slow is -0.375 ns with a total of
-0.543 ns, against -0.457 ns and -1.811 ns before. Hold is +0.123 ns at slow
and +0.009 ns at fast, and setup at fast is +2.907 ns. At slow, 470 pins are
still over the 0.8 ns slew limit, the worst at 1.35 ns, against 2,106 before.
At fast, 1 pin is over. Why the slew repair on placement estimates falls
short after routing was not examined. The trial took 3 h 21 min, and the
sign-off was not run on it.
