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

It is one flat level, `naivasha_qff`, in IHP SG13G2 at 143 MHz (7.0 ns),
built in two sizes from the same RTL, testbench and flow. The released
block `naivasha_qff` has seven channels, eleven 256x64 SRAMs and about
37,000 synthesized cells; seven is the count nearest the planned cell
number (see the integration notes). The derivative `naivasha_qff_ch8` has
the specification's eight channels and twelve SRAMs (about 41,500
synthesized cells), one sample stream for each channel of the DAC
interface, and is built with `CHANNELS=8`.

![layout](runs/layout_route14.png)

The routed GDS of the base of the current RTL (run route-15, equal byte for
byte to route-14's, from which the picture was drawn), with Metal2, Metal4
and Metal5; Metal1 and the TopMetal1 straps are left out. Four pair bands
run from north to south, with the timeline and waveform SRAM columns
(green) and the 30 um channel between them, the west column and the
datapath column against the east edge, and the strips' Metal5 routing
(yellow).

## Current state

The RTL is that of commit `ecd2ea0`, unchanged since. It carries the fixes
R12 to R15 of the design review (the bridge's resets, the SRAM inputs on a
core reset and their access enable, a branch row late behind WAITs that
pass at once, a scouted row's marker without a read) and a restructured
fetch request for timing. No configuration of this RTL is signed off by a
clean-checkout `make signoff`. The last signed-off layouts are of the RTL
before the repairs, and have its faults: release 1.0 (commit `7f5b1d8`,
`naivasha_qff` and `naivasha_qff_eco`) and release 1.1 (commit `e5e00f3`,
`naivasha_qff_ch8` and `naivasha_qff_ch8_eco`).

Layouts of the current RTL, from the flow of commit `7bfb1c4` (unchanged
at the head) and the ECO named in each row, each built from an empty build
folder (run records and sign-off logs in `runs/`):

| Configuration | Run | Database | Whole sign-off of that database |
|---|---|---|---|
| `naivasha_qff` | route-15 (8 threads); route-16 (commit `096cf9c`) rebuilt it byte for byte | `6_final.odb` `31fb9bd8...`, GDS `0d521257...`, equal to route-14's | SIGNOFF PASS, 30 checks, `lock` and `record` among them (`runs/signoff-route-15.txt`); own checks pass |
| `naivasha_qff_eco` | eco-04 (ECO of commit `7bfb1c4`) on route-15's database (8 threads); eco-05 (commit `096cf9c`, with the clock wire mend) on route-16's was stopped in its second round by the end of its session, with no database | `6_final.odb` `218dd535...` | SIGNOFF FAIL: 30 checks pass, `frozen`, `electrical` and `slack` among them, and `record` fails against release 1.0's ECO row (1.145% touched, 3,512 excepted endpoints), which was not replaced (`runs/signoff-eco-04.txt`); the ECO's own rules not met (206 clock nets' wires differ from the base's), so `make eco-checks` fails |
| `naivasha_qff_ch8` | ch8-route-08 (7 threads) | `6_final.odb` `a7eb622b...`, GDS `a995bff2...`, equal to ch8-route-07's | SIGNOFF PASS, 29 checks, `lock` among them; its row of `runs/signoff.csv` written by the same run (`--record`, so `record` not applicable; `runs/signoff-ch8-route-08.txt`); own checks pass |
| `naivasha_qff_ch8_eco` | not run on this build | | none. Run ch8-eco-04 (ECO of commit `b1ca4c9` on the same base database) met every rule on its own extraction, and its database was lost before its sign-off ended |

- Function, at commit `ecd2ea0`: bench, coverage and mutants pass at both
  sizes (`signoff run --only lock,design,bench,coverage,mutants`; five
  survivors in each draw, of the kinds that the verification notes list),
  among the bench runs `latebranch+scoutrow` and `fetchrate`; `make
  reset-check` passes (cones, reset domains and the SymbiYosys proof of the
  SRAM access enable). `make ci` passes on a clean clone of commit
  `7bfb1c4`.
- Base (route-15): setup +0.186 ns at slow, hold +0.067 ns at fast, 93.92
  mW on the sign-off workload, IR drop, LVS and DRC pass. Own checks
  (`make checks`): X-propagation, scan shift of all eight chains, every target (the clocked reset's clear into the SRAM
  inputs +4.742 ns setup and +1.807 ns hold at slow; SRAM clock lead 0.991
  ns or more), ECO estimate 0.39%.
- Second stepping of the base (eco-04): on the ECO's own extraction setup
  +0.183 ns at slow, hold +0.042 ns at fast with 60 ps uncertainty, no pin
  over 0.8 ns at either corner, 0.96% of the instances touched (1.14% with
  93 antenna diodes), hold buffers 1.31% of the cell area. The clock tree's
  cells and connections are the base's, but the detailed router routed 206
  of the 3,190 clock nets again inside their widened guides (128 of them
  within 1 um of their length, the most -28.6 um). This stands in the
  pending list. The ECO of commit `096cf9c` gives every clock net its base
  wire back after each detailed route and has the router's checker read
  the block (`eco/README.md`); in eco-05 its first round ended with no
  clock net differing and the checker clean after both of its routes
  (152 and 163 wires given back), setup +0.020 ns and hold +0.043 ns on
  its extraction. That run did not end.
- Derivative (ch8-route-08): setup +0.017 ns at slow (met, under the +50
  ps aim), hold +0.060 ns at fast, 103.9 mW, die 4,193,100 um2 against at
  most 4,250,000 um2, LVS and DRC pass. Own checks (`make checks
  CHANNELS=8`) pass: X-propagation, scan shift, every target (the clocked
  reset's clear into the SRAM inputs +4.663 ns setup and +1.869 ns hold at
  slow), ECO estimate 0.43%.
- Not done for the current RTL: the derivative's second stepping on this
  build, views, release notes and a clean-checkout `make signoff` of any
  configuration.

## Targets and figures (release 1.0, RTL before the repairs)

Base figures come from run route-10: the flow of commit `af48433` (8
threads), whose clock tree, global and detailed route are run route-07's,
whose finish-stage ECO is route-09's and whose touch-up is route-10's; the
whole `signoff run signoff/naivasha_qff.toml` on its final database
(`runs/signoff-route-10.txt`; `runs/signoff.csv` held these figures
until route-14's record replaced its timing figures) and the own
checks (`make checks`). The second stepping's figures come from the ECO run
named in its column. The clean-checkout `make signoff` of commit `7f5b1d8`
(run release-1.0) rebuilt both databases byte for byte and repeated these
figures. See `runs/runs.rst` and the run records.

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

The second stepping (aging rules: 60 ps of hold uncertainty on every
clock, 0.8 ns of slew on core nets) is a timing ECO on route-10's database
(`make eco`, `eco/README.md`), signed off by `signoff/naivasha_qff_eco.toml`.
Its figures come from run eco-02: the ECO script of commit `59724f8` (4
threads) on route-10's final database, and the whole
`signoff run signoff/naivasha_qff_eco.toml` on its database
(`runs/signoff-eco-02.txt`, figures in `runs/signoff.csv` under
`naivasha_qff_eco`).

| Target (second stepping) | Limit | Measured (eco-02) | Status |
|---|---|---|---|
| Instances touched | at most 3% of the base's | sign-off 1.045% (329 added, 124 resized, 79 of those also moved, 0 removed); the ECO's own count 0.90% of 50,593 (0.96% with 35 antenna diodes) | met |
| Slew on core nets, both modes | 0.8 ns | 0 pins over; worst 0.769 ns at slow | met |
| Hold at 60 ps, both modes and corners | 0 | +0.061 ns at fast, +0.180 ns at slow | met |
| Setup at slow | no new violation (at least 0) | +0.151 ns | met |
| Clock tree, logic, ports, pins, pin order, outline | as the base's | sign-off `frozen`: 0 changes each | met |
| Function | equivalent to the base's netlist | sign-off `equiv` and `rtl` pass | met |
| Hold buffers | under 8% of cell area | 0.91% (628 cells, 6 added; `make eco-checks`) | met |
| Routing, antenna, LVS, DRC | pass | pass (DRC 4,313 s; density not checked by the sign-off) | met |
| IR drop, power | 3%, reported | 0.19% on VDD, 0.15% on VSS; 92.39 mW | met |
| Whole sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks | met |
| Hand-off views | base and ECO | built by `make views` (route-10 and eco-02); the two pin orders agree | met |
| Release run of the ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record compared (`runs/signoff-eco-02-release.txt`) | met |
| Release 1.0 | both configurations signed off from one clean-checkout `make signoff`, then release runs | run release-1.0 (commit `7f5b1d8`): SIGNOFF PASS for both, own scripts pass | met |

The placed-cell figure is above the 31,000 estimate because a channel came
out at about 4,500 synthesized cells. Seven is the lowest channel count that
the architecture accepts, so no function was cut to approach the number.

## Eight-channel derivative

`naivasha_qff_ch8` is built with `CHANNELS=8` (`make final CHANNELS=8`,
`make signoff CHANNELS=8`, and so on) in `build/flow_ch8`, from the same RTL,
testbench and scripts; `flow/config_ch8.mk` reads `flow/config.mk` and adds
the derivative's own settings, and `design_ch8.json` sets the RTL's channel
count. Its figures come from run ch8-route-04: the flow of commit `abd8e6b`
(8 threads; the configuration's blank-line fix of the next commit changes
no stage's input) and the whole `signoff run signoff/naivasha_qff_ch8.toml`
on its final database (`runs/signoff-ch8-route-04.txt`), which passed every
check but `record`; the figures were then recorded in `runs/signoff.csv`.
The second stepping's figures come from run ch8-eco-03: the ECO script of
commit `e75eece` (8 threads, with the derivative's two route options of
`eco/eco.mk`) on ch8-route-04's final database, and the whole
`signoff run signoff/naivasha_qff_ch8_eco.toml --record` on its database
(`runs/signoff-ch8-eco-03.txt`, SIGNOFF PASS). The release runs of both
configurations pass on those two databases. Release 1.1, the
clean-checkout `make signoff CHANNELS=8` of commit `e5e00f3` (run
release-1.1), rebuilt both databases byte for byte (the GDS apart from its
date records) and signed both off; see "Release 1.1" below.

![layout of the derivative](runs/layout_ch8.png)

The routed GDS of run ch8-route-04, drawn as the base's above (800 px).

| Target (derivative) | Limit | Measured (ch8-route-04) | Status |
|---|---|---|---|
| Stream duty, branch latency, branch interval | 100%, 5 cycles, 16 cycles | 100%, 5, 16 over all eight channels (workload run) | met |
| Bench runs, coverage, mutants | pass | every bench run passes; coverage and mutants pass (four survivors of the draw, of the kinds listed in the verification notes) | met |
| Synthesized cells (size check) | 93,000 | 41,469 | met |
| Core outline | 1.5:1 at 52% | 2476.3 x 1651.9 um, 1.499:1, 51.95% | met (floorplan check) |
| Die area (limits) | at most 4,250,000 um2 | 4,180,456 um2 | met |
| Pins | eight `smp_*` groups east, channel order north to south, each at its band's datapath rows | as required | met (floorplan check) |
| `func` setup at slow, routed and extracted | 0, aim +50 ps | +0.143 ns | met, aim met |
| Hold, both modes and corners | 0 | +0.088 ns at fast | met |
| Port registers near the mean clock arrival | 0.5 ns | 0.413 ns (0.514 ns in ch8-route-03, before the port registers' clock buffers) | met |
| Clock insertion, `clk` | reported | 2.723 ns mean at slow (2.209 to 3.264), 1.190 ns at fast | see integration notes |
| Register spread, `clk` | aim about 0.4 ns | 1.055 ns at slow, 0.460 ns at fast (base 0.955, 0.411) | aim missed |
| Antenna, routing, LVS, DRC | pass | pass (DRC 4,163 s; density not checked by the sign-off) | met |
| IR drop | 3% | 0.27% on VDD, 0.28% on VSS | met |
| Power on the sign-off workload | reported | 102.98 mW | reported |
| Whole sign-off | SIGNOFF PASS | 29 checks pass in the whole run, `record` failing for want of the row, which was then written; the release run (`--release`) on the same database: SIGNOFF PASS, 30 checks, record 18 of 18 compared (`runs/signoff-ch8-route-04-release.txt`) | met |
| Views, pin tables of base and ECO | built, agree | `make views CHANNELS=8` built both (`build/views/ch8`, `build/views/ch8_eco`; ch8-route-04 and ch8-eco-03); the pin orders agree; table in `doc/pin_order_ch8.rst` | met |
| Release 1.1 | both configurations from one clean-checkout `make signoff`, then release runs | run release-1.1 (commit `e5e00f3`): databases equal to ch8-route-04's and ch8-eco-03's, SIGNOFF PASS for both, own scripts pass; release runs of both pass (`runs/signoff-release-1.1-release.txt`) | met |

| Target (derivative, second stepping) | Limit | Measured (ch8-eco-03) | Status |
|---|---|---|---|
| ECO estimate before the ECO (D3) | reported | 249 of 57,707 instances (0.43%) | reported |
| Instances touched | at most 3% of the base's | sign-off 1.183% (383 added, 194 resized, 109 of those moved, 0 removed); the ECO's own count 1.00% of 57,707 (1.06% with 37 antenna diodes) | met |
| Slew on core nets, both modes | 0.8 ns | 0 pins over; worst 0.727 ns at slow | met |
| Hold at 60 ps, both modes and corners | 0 | +0.042 ns at fast, +0.183 ns at slow | met |
| Setup at slow | no new violation (at least 0) | +0.135 ns | met |
| Clock tree, logic, ports, pins, pin order, outline | as the base's | sign-off `frozen`: 0 changes each | met |
| Hold buffers | under 8% of cell area | 0.98% (771 cells, 3 added; `make eco-checks CHANNELS=8`) | met |
| Routing, antenna, LVS, DRC | pass | pass (DRC 4,696 s; density not checked by the sign-off) | met |
| IR drop, power | 3%, reported | 0.28%; 103.07 mW | met |
| Whole sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks; its row written by the same run (`--record`) | met |
| Release run of the ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record 19 of 19 compared (`runs/signoff-ch8-eco-03-release.txt`) | met |
| ECO time | fits the release run | 43 min on 8 threads (ch8-eco-01 and ch8-eco-02 had not ended their first round after 2 h and 100 min) | met |

## What is closed and what is open

Closed:
- release 1.0 (commit `7f5b1d8`, run release-1.0) and release 1.1 (commit
  `e5e00f3`, run release-1.1): each a clean-checkout `make signoff` that
  rebuilt its two databases byte for byte and gave SIGNOFF PASS for both
  configurations with every own script passing, then release runs of both.
  Their RTL is that before the repairs R12 to R15.
- the repairs R12 to R15 and the fetch request's restructure in the RTL,
  with their tests: bench runs `latebranch`, `scoutrow` and `fetchrate` at
  both sizes, and `make reset-check` (part of `make ci`)
- the base of the current RTL (route-15): SIGNOFF PASS from the checkout
  with the locked limits beside it, log kept in `runs/signoff-route-15.txt`,
  and every own check passes; the flow of commit `7bfb1c4` rebuilt
  route-14's final database byte for byte from an empty build folder
- the derivative of the current RTL (ch8-route-08): SIGNOFF PASS from the
  checkout with the locked limits beside it, its row recorded, log kept in
  `runs/signoff-ch8-route-08.txt`, and every own check passes
- the slew rule of the base's second stepping (eco-04): the held clock net
  that eco-03 routed at four times its capacitance stays near its base
  length with its guides widened along its base wires, and no pin is over
  0.8 ns

Open:
- no configuration of the current RTL has a clean-checkout `make signoff`,
  views or release notes; the last signed-off releases are 1.0 (commit
  `7f5b1d8`) and 1.1 (commit `e5e00f3`), of the RTL before the repairs
- the base's second stepping: in eco-04, its last finished run, 206 of
  the 3,190 clock nets' wires differ from the base's and the ECO's rules
  are not met (pending row `naivasha_qff_eco_clock_wires`). The ECO of
  commit `096cf9c` mends the wires after every detailed route; its run
  eco-05 met the rule in its first round but did not end, so `make eco`,
  `make eco-checks` and the whole sign-off of `naivasha_qff_eco` are to run
  again
- the derivative's setup margin: +0.017 ns at slow in ch8-route-08, met but
  short of the +50 ps aim; its second stepping has not run on this build
- the fetch rule is not proved: its bounds rest on the `fetchrate`,
  `latebranch` and `scoutrow` runs (runs fetch-02 and fetch-03), and a copy
  of the RTL whose aged APB access also takes the other channel's fetch
  slot passes them too, so the runs do not show how much margin the
  bounds keep
- register spread of `clk`, an aim and not a limit: 0.955 ns at slow in
  the base and 1.055 ns in the derivative against about 0.4 ns (releases'
  runs). The west column's tap is 0.3 to 0.5 ns early, and the paths
  launched there use it: balancing it (run clock-balance-01, `make
  clock-balance`) cost 0.34 to 0.36 ns of setup on APB command paths in
  both sizes, and in the derivative about twenty result-link inputs then
  missed hold by up to 0.074 ns
- the SRAMs' clocks lead the registers around them by 1.30 to 1.60 ns
  (mean) at slow in route-14, more than the SRAM input hold needs; the own
  target on the lead (0.85 ns to the earliest register, 0.991 ns or more
  in route-14) leaves at most about 0.14 ns to give back
- the finish ECO's reroute of the whole block moves setup by up to 0.4 ns
  (route-14: -0.459 ns after it); the final stage's touch-up rounds win it
  back, about 12 minutes a round
- the global route database (`5_1_grt.odb`) is not the same byte for byte
  from one run to the next, in both sizes, with the same log (repair
  counts) and the same instances, pins, nets, guides and properties in a
  dump (route-15 and route-14, ch8-route-08 and ch8-route-07). The
  detailed route and every later database were the same in those runs.
  Its cause is not traced
- the own timing sessions' hold at fast on the base's final database read
  +0.033 ns (output `smp_dat[113]` against the mean-arrival reference that
  the session chose; run clock-balance-01) where the sign-off read +0.085
  ns; the own scripts' hold figures are comparisons, and only the
  sign-off's are judged. Not traced further
- the derivative's ECO with its first-pass guides routes some changed
  nets long in its first round (setup -0.645 ns after it), which its
  second round mends
- DRC density is not checked by the sign-off

## Release 1.1

Release 1.1 is commit `e5e00f3` on main (no tag names it): the commit whose
clean `make signoff CHANNELS=8` (run release-1.1, `runs/release-1.1.rst`)
gave the figures below. It adds the eight-channel derivative
`naivasha_qff_ch8` beside release 1.0's seven-channel block, which it leaves
unchanged (runs release-1.0-check-2 and release-1.0-check-3 rebuilt release
1.0's databases with the derivative's scripts and gave its checksums).

- Signed off: `naivasha_qff_ch8` at 143 MHz (7.0 ns; `pclk` 20 ns), modes
  `func` and `shift`, slow, typical and fast corners, against its locked
  limits: SIGNOFF PASS, 29 checks in the make signoff, 30 in the release
  run (record 18 of 18). Setup +0.143 ns at slow, hold +0.088 ns at fast,
  102.98 mW on the sign-off workload, die 4,180,456 um2 against at most
  4,250,000 um2.
- Signed off: its second stepping, `naivasha_qff_ch8_eco` (60 ps of hold
  uncertainty, 0.8 ns of slew on core nets, clock tree, logic, ports,
  pins, pin order and outline frozen): SIGNOFF PASS, 30 checks, and 31 in
  the release run (record 19 of 19). Setup +0.135 ns at slow, hold +0.042
  ns at fast, 1.183% of the base's instances touched against 3%, hold
  buffers 0.98% against 8%.
- Own scripts: X-propagation, scan shift of all eight chains, targets, ECO
  estimate and ECO targets pass.
- Databases (SHA-256 by `scripts/db_checksums.py`, a GDS with its date
  records zeroed; all in `runs/release-1.1.rst`): base `6_final.odb`
  `4412fe63...`, `6_final.gds` `441239b6...`; ECO `6_final.odb`
  `a562d93a...`, `6_final.def` `b7fce976...`, `6_final.gds` `54032537...`.
- Pending: nothing. Not a bar and not met: the register spread of `clk`
  (1.055 ns at slow against an aim of about 0.4 ns; cause in run
  clock-balance-01). DRC density is not checked by the sign-off.
- Views: `make views CHANNELS=8` builds both databases' views
  (`build/views/ch8`, `build/views/ch8_eco`); they were built from the
  working checkout's databases of runs ch8-route-04 and ch8-eco-03, which
  carry the release's checksums. The pin table is `doc/pin_order_ch8.rst`.

## Release 1.0

Release 1.0 is commit `7f5b1d8` on main (no tag names it): the commit whose clean
`make signoff` (run release-1.0) gave the figures below. Its design,
constraint, flow and ECO files are those of `59724f8`.

- Signed off: `naivasha_qff` at 143 MHz (7.0 ns; `pclk` 20 ns), modes
  `func` and `shift`, slow, typical and fast corners, against the locked
  limits: SIGNOFF PASS, 29 checks. Setup +0.005 ns at slow, hold +0.085 ns
  at fast, IR drop 0.19% (VDD) and 0.15% (VSS) against 3%, power 92.35 mW
  on the sign-off workload.
- Signed off: the second stepping, `naivasha_qff_eco` (60 ps of hold
  uncertainty, 0.8 ns of slew on core nets, clock tree, logic, ports,
  pins, pin order and outline frozen): SIGNOFF PASS, 30 checks. Setup
  +0.151 ns at slow, hold +0.061 ns at fast, 1.045% of the base's
  instances touched against 3%, hold buffers 0.91% against 8%.
- Own scripts: X-propagation, scan shift of all eight chains, targets,
  ECO estimate and ECO targets pass. Release runs of both pass.
- Pending: nothing. Not a bar and not met: the register spread of `clk`
  (0.955 ns at slow against an aim of about 0.4 ns). DRC density is not
  checked by the sign-off.
- Views: `make views` builds both databases' GDS, LEF, Liberty (slow,
  typical, fast), netlists, SPEF and mode SDCs; the integration notes give
  the pins, clocks, budgets, grid, IR, antennas, keep-outs and the second
  stepping.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | reference model, testbench and its test inputs |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | own checks (floorplan, scan shift, targets, ECO estimate), views, pin table, clock reports, congestion maps |
| `eco/` | the second stepping ECO |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table, run records, layout picture |

## Tools

The project needs the machine's tools and no others: `signoff` (the sign-off
command), Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts with the `ihp-sg13g2` platform, KLayout, and the IHP
SG13G2 PDK under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench of both sizes, reset checks, mutants, coverage, flow to placement, early sign-off in both modes, floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make finish` | the flow to the finish stage's timing ECO on the routed database, kept as `6_1_eco.odb` |
| `make final` | the flow to GDS: after `make finish`, the final stage's touch-up rounds on the extracted final wires (slew, setup by sizing, with pin swaps in the base alone, and shorter buffer chains, hold, clock-tree dummy loads over the slew level), each routing only the changed nets, then the final report and GDS |
| `make checks` | the own checks on the newest stage database |
| `make eco` | the second stepping ECO on the final database, in `build/eco` (see `eco/README.md`) |
| `make eco-checks` | the ECO's own target script (hold-buffer share, and the ECO report's verdict on its rules, the clock nets' wires among them) |
| `make signoff` | the flow to GDS, the ECO, `signoff run` on `signoff/naivasha_qff.toml` and `signoff/naivasha_qff_eco.toml`, the own checks of both and `runs/latest.rst` |
| `make views` | hand-off views of the base and the ECO databases in `build/views/base` and `build/views/eco` (GDS, LEF, Liberty per corner each in a session of its own, netlists with and without supply pins, SPEF per corner, SDC per mode, pin table), and a check that both pin orders agree |
| `make pin-table` | the pin table of the base's final database |
| `make clock-report` | clock insertion of the final database at slow and at fast, by band and column (`scripts/clock_bands.tcl`) |
| `make clock-balance` | what shifting the west column's registers to the other columns' mean clock arrival would cost in setup and hold on the final database, at slow and at fast (`scripts/clock_balance_probe.tcl`; a report, the database unchanged) |
| `CHANNELS=8` | given to any of these, the same for the eight-channel derivative: `build/flow_ch8`, `build/eco_ch8`, `build/views/ch8` and `build/views/ch8_eco`, `signoff/naivasha_qff_ch8*.toml`; `make signoff CHANNELS=8` signs the base off beside the ECO on the threads that the ECO leaves, then the ECO's database on the threads that the ECO frees (with `SIGNOFF_JOBS=14`: 6 and 8) |
| `make derivative-bench` | the derivative's `signoff run --only lock,design,bench` (part of `make ci`) |
| `make reset-check` | structural checks of both sizes' RTL (`scripts/reset_check.py`): no register that reaches an SRAM input has an asynchronous reset but the core reset's clocked copy, and each reset port acts at once only on its own clock's registers; then the SymbiYosys proof that the SRAM access enable is low while the clocked reset clears and in the cycle before (`scripts/reset_gate.sby`) (part of `make ci`) |

`build/` holds everything generated. Nothing generated is committed except the
layout pictures and short report excerpts in `runs/`, `runs/signoff.csv`
(written by the sign-off command's `--record`) and the two pin tables
`doc/pin_order.rst` and `doc/pin_order_ch8.rst` (written by
`scripts/pin_table.tcl`, `make pin-table`, and copied from `build/views`).
