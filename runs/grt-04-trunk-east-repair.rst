grt-04: trunk at the datapath column, repair at global route
=============================================================

Starting point: grt-03 attempt d. Changes (flow scripts only):

- The clock trunk moves from the channel to the west edge of the datapath
  column, and ``clk`` enters above it. In grt-03 the channel's passages
  were full: the guides show 11 to 15 nets in each of their free routing
  cells on Metal2 and Metal4, and the trunk net to bands 2 and 3
  (``clk_split_2_4_2_net``) came out 2,405 um long for 520 um, through the
  west column.
- Trunk buffers stand FIRM on legal sites, because the legalizer had moved
  the band taps of bands 2 and 3 by 165 um into the waveform strips. Where
  a split and a tap fall on one spot, the later buffer steps east.
- The clock port is a candidate tap for the SRAM branches. With the trunk
  at the east, the branch to pair 3's timeline SRAM, 1.2 mm west of it,
  led its registers by 0.836 ns, under the 0.85 ns of R3 (FLW-0985); from
  the port it leads by 0.945 ns or more on every SRAM.

After the tree: setup -0.042 ns at slow, hold +0.199 ns (slow) and +0.041
ns (fast), hold buffers 1.27% of the cell area, register skew 1.085 ns
(slow). The band trees now start at the east end of each band, and the
west column's registers sit 2 mm from their tap.

Repair at global route (``SKIP_INCREMENTAL_REPAIR = 0``) was tried twice:

- On the grt-03 attempt d database, setup repair took WNS from -1.26 to
  -0.099 ns (one clock-gate enable left), but hold repair of 1,476
  endpoints (-0.647 ns, mostly scan inputs of flops whose chain neighbour
  hangs on another band's tree) moved about 9 s an iteration with
  incremental routing and was stopped after 320 iterations at -0.362 ns.
- On this database the first route converged with no overflow, and the
  incremental route after ``repair_design`` stopped on GRT-0232.

The flow therefore keeps the tree stage's repair as the last one, and the
first full pass goes on to detailed routing with the misses that global
route shows (run route-01).

A further experiment, not in the committed flow and not routed: the trunk
in the channel as in grt-03, with its buffers FIRM on legal sites. At
global route it gave setup -1.289 ns (TNS -187.2 ns), hold -0.161 ns at
slow and -0.345 ns at fast (TNS -9.9 ns), against -0.535 and -0.647 ns for
the routed flow, and 0.040 ns fast hold after the tree. It is the next
change to take into the flow.
