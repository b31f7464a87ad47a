export DESIGN_NAME = naivasha_qff
export DESIGN_NICKNAME = naivasha_qff
export PLATFORM = ihp-sg13g2

QFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export QFF_SCRIPTS = $(QFF_ROOT)/flow/scripts
export CONSTRAINTS_DIR = $(QFF_ROOT)/constraints

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(QFF_ROOT)/rtl/*.sv))
export SDC_FILE = $(CONSTRAINTS_DIR)/naivasha_qff_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM VIEWS
SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# CORNERS
# Synthesis maps against the slow corner, where the clock is signed off.
# Placement and repair see slow and fast together.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# RUNS
# A fixed thread count and seed keep every run of the flow repeatable.
export NUM_CORES ?= 8
export OR_SEED = 1

# SYNTHESIS
# Cells keep their unit's name, which the floorplan and the reports use.
export SYNTH_HIERARCHICAL = 1
# The delay script of ABC gives slower logic on this kit than the area script.
export ABC_AREA = 1
# The flow SDC sources the functional one, so ABC gets the period directly.
export ABC_CLOCK_PERIOD_IN_PS = 7000
# ABC's buffers are removed at the floorplan. Repair adds its own where needed.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The core is sized from the synthesized cell area in PRE_FLOORPLAN_TCL. The
# block has no power ring, so the margin only holds the pins.
export CORE_MARGIN = 10
# Parasitics: every stage reads layer_rc.tcl in place of the platform's
# file: the technology LEF's cut resistance (the platform's file sets a
# tenth of it), and the sign-off's capacitance factors per corner, which its
# parasitics carry in their C_UNIT (1.12 slow, 0.88 fast, run route-03).
export LAYER_PARASITICS_FILE = $(QFF_SCRIPTS)/layer_rc.tcl
export QFF_RC_SCALE_SLOW = 1.12
export QFF_RC_SCALE_FAST = 0.88
export PRE_FLOORPLAN_TCL = $(QFF_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(QFF_SCRIPTS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(QFF_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(QFF_SCRIPTS)/regions.tcl
export TAPCELL_TCL = $(QFF_SCRIPTS)/tapcell.tcl
# Row-free channel (um) along the SRAM columns' outer edges (tapcell.tcl)
export QFF_EDGE_CHANNEL = 20
export PDN_TCL = $(QFF_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(QFF_SCRIPTS)/pdn_check.tcl
# Tracks on the cells' grid, and the router's layer adjustment, cut global
# and detailed routing time on this kit.
export MAKE_TRACKS = $(QFF_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(QFF_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# After scan the cells fill about 40% of the area left by the SRAMs. A target
# density of 0.6 keeps each unit compact and leaves room for repair buffers.
export PLACE_DENSITY = 0.60
# Scan insertion on this kit is known to run with timing-driven placement off.
# Timing is repaired after placement instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QFF_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(QFF_SCRIPTS)/pins.tcl
# The improvement pass after legalization moves cells across the datapath
# region borders, which fails the region check, so it is left out.
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(QFF_SCRIPTS)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(QFF_SCRIPTS)/place_repair.tcl
# After global placement, pair cells beyond their band's SRAM rows return to
# their band, and tie cells are shared: each constant pin comes with a tie
# cell of its own, and they are merged to at most 8 pins a cell.
export POST_GLOBAL_PLACE_TCL = $(QFF_SCRIPTS)/global_place_post.tcl
export QFF_TIE_CELLS = $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT)

# CLOCK TREE
# Leaves and every other tree net stay within the Liberty fanout of 8. At a
# buffer distance of 200 um the tree left roots of gated branches with up to
# 32 loads, so the distance is 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(QFF_SCRIPTS)/cts_pre.tcl
# Port budgets follow the built tree, so timing is repaired in POST_CTS_TCL
# after the SDC is read again. The flow no longer holds SDC_FILE there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(QFF_SCRIPTS)/cts_post.tcl
export QFF_FLOW_SDC = $(CONSTRAINTS_DIR)/naivasha_qff_flow.sdc
# Hold is repaired 40 ps beyond the SDC's uncertainty, because the second
# stepping raises the hold uncertainty from 40 to 60 ps.
export HOLD_SLACK_MARGIN = 0.04
# Setup reads about 0.6 ns worse on global route parasitics than after the
# tree and better again once extracted, so the tree stage repairs setup with
# this margin (ns), which leaves the routed repair less to do.
export QFF_SETUP_MARGIN = 0.3
# Each SRAM clock leads the registers around it by at least this much (ns,
# slow corner), which keeps the SRAM input hold out of the repair.
export QFF_SRAM_CLOCK_LEAD = 0.85
# Clock leaves (leaf_place.tcl): a leaf buffer with a sink beyond
# QFF_LEAF_MOVE um moves to its sinks, a register sink still beyond
# QFF_LEAF_SPLIT um of its clock buffer gets a buffer of its own, and no
# clock buffer drives more than QFF_CLOCK_FANOUT loads (the Liberty limit).
export QFF_LEAF_MOVE = 100
export QFF_LEAF_SPLIT = 400
export QFF_CLOCK_FANOUT = 8
# SRAM outputs (sram_outputs.tcl): a load beyond QFF_SRAM_OUT_REACH um of
# its A_DOUT pin is moved beside the pin, or gets a buffer of this cell there.
export QFF_SRAM_OUT_REACH = 100
export QFF_SRAM_OUT_BUFFER = sg13g2_buf_4

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(QFF_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(QFF_SCRIPTS)/grt_post.tcl
# The last overflows sit where the strips meet the datapath column and the
# channel, and take more rounds of rerouting than the default 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
# Antennas are repaired in POST_GLOBAL_ROUTE_TCL with a ratio margin.
export SKIP_ANTENNA_REPAIR = 1
# The stock repair at this stage stopped on GRT-0232 during hold repair;
# grt_post.tcl repairs setup only.
export SKIP_INCREMENTAL_REPAIR = 1
# Slew, capacitance and fanout are repaired on the global routes instead
# (grt_post.tcl), with these margins (percent).
export QFF_GRT_SLEW_MARGIN = 20
export QFF_GRT_CAP_MARGIN = 20
# Longest wire (um) that the repair on the global routes leaves unbuffered
export QFF_MAX_WIRE_LENGTH = 600
# Setup repair on the global routes (grt_post.tcl) aims this far (ns) past
# zero: on run route-06 the routed wires read 0.59 ns worse than the global
# routes.
export QFF_GRT_SETUP_MARGIN = 0.5

# DETAILED ROUTE
# In run route-01 the router came from 40,847 violations after its first
# iteration to 133 after the fifth and 79 after the eighth, all at a few
# crowded spots, at about 4.5 minutes an iteration. It stops after the sixth,
# and what is left is listed at sign-off.
export DETAILED_ROUTE_END_ITERATION = 6
# Antenna repair after detailed routing waits for the finish stage's ECO,
# which routes the touched nets again anyway. In run route-02 the first
# round after this stage's routing found 153 antenna violations, and its
# reroute left 501 routing violations where there had been 243.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(QFF_SCRIPTS)/route_post.tcl
# Decap cells break rule M1.b on this kit, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL = $(QFF_SCRIPTS)/fill_post.tcl

# FINISH
# The finish stage starts with a timing ECO on the routed database
# (eco.tcl): parasitics extracted from the wires, setup and hold repair, and
# the touched nets routed again. The stage's own variables leave out the
# repair and routing settings, so the ECO takes its own.
export POST_DENSITY_FILL_TCL = $(QFF_SCRIPTS)/eco.tcl
export QFF_ECO_FILL_CELLS = $(FILL_CELLS)
# Setup margin (ns) of the ECO's repair. Its extraction now reads the
# sign-off's figures (eco.tcl, PARASITICS); the margin covers the change of
# the wires when the ECO routes the block again.
# In run route-06 the reroute of the whole block after the repair cost
# 0.37 ns (-0.085 at the repair, -0.457 ns after), so the margin is 0.4.
export QFF_ECO_SETUP_MARGIN = 0.4
# Drivers of pins at or over this share of the 1.2 ns slew limit are sized
# up. At 0.9, route-07 and route-08 still had 13 and 11 pins over the limit
# after the reroute (up to 1.344 ns), so the share is 0.75.
export QFF_ECO_SLEW_TARGET = 0.75
export QFF_ECO_SLEW_BUFFER = sg13g2_buf_4
# Touch-up after the reroute (touch_up.tcl): SRAM inputs at or over
# QFF_TOUCH_MACRO_SLEW (0.92 of their 0.5952 ns limit at slow) and core
# inputs at or over QFF_TOUCH_SLEW (0.92 of 1.2 ns) are mended on the final
# wires. Run route-09 left one SRAM input at 0.710 ns.
export QFF_TOUCH_MACRO_SLEW = 0.55
export QFF_TOUCH_SLEW = 1.1
# Output slew (ns) above which a driver on a setup path that cannot be
# sized up gets a buffer
export QFF_ECO_WEAK_SLEW = 0.5
# In run route-08 the reroute after the repair took seven scan shift paths
# (flop output straight to the next flop's SCD) from the 0.04 ns margin to
# as low as -0.056 ns at fast, so hold is repaired 0.1 ns beyond the SDC.
# (Route-08 also took the tree's non-default rules off before the reroute;
# the clock skew rose from 0.953 to 1.241 ns and the port registers' skew
# to 0.527 ns against 0.5, so the rules stay.)
export QFF_ECO_HOLD_MARGIN = 0.1
# Port registers' clock (qff_port_register_clocks, in the ECO): sign-off
# read ingress registers in the west column ahead of the clock's mean
# arrival at slow by more than its 0.5 ns, up to 0.514 ns in run
# ch8-route-03 (16 of 307 port registers more than 0.45 ns ahead) and
# 0.527 ns in run route-11 (14 of 274 over), where the base had no such
# setting. Each port register more than the target ahead gets a cell of the
# list on its clock pin, the next one while it is still early (a buf_1 moved
# them by 0.09 to 0.11 ns on the ch8-route-03 database).
export QFF_PORT_CLOCK_TARGET = 0.45
export QFF_PORT_CLOCK_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
# The ECO's routes were still converging at the sixth iteration in run
# route-03 (771, 578, 448, 388 violations after the antenna round).
export QFF_ECO_ROUTE_ITERATIONS = 10
export QFF_ECO_ANTENNA_MARGIN = 50
# Rounds of antenna repair and routing after the ECO's route, while
# antenna or router violations are left: run route-02 left 153 antenna nets
# without one, and one round left 72 router violations in route-04 B.
export QFF_ECO_ANTENNA_ROUNDS = 3
# Ratio margin (percent) of the repair in those rounds: in run route-06 one
# clock net was left at 203.95 against 200 after the third.
export QFF_ECO_ROUND_ANTENNA_MARGIN = 10
export POST_FINAL_REPORT_TCL = $(QFF_SCRIPTS)/final_post.tcl

# TOUCH UP
# Rounds of the touch-up (touch_up.tcl) on the ECO's routed database: slew
# as in the FINISH section, and timing on the extracted final wires. In run
# route-14 the ECO's reroute of the whole block left setup at -0.459 ns at
# slow (a fire-count register's output net at 0.155 pF into size-1 gates)
# after the ECO's repair had met its margin on the first route's wires.
# Setup under QFF_TOUCH_SETUP_MARGIN is repaired by sizing, hold under
# QFF_TOUCH_HOLD_MARGIN by delay cells, and only the changed nets are routed
# again, for at most QFF_TOUCH_ROUNDS rounds.
export QFF_TOUCH_SETUP_MARGIN = 0.05
export QFF_TOUCH_HOLD_MARGIN = 0.05
export QFF_TOUCH_ROUNDS = 3
# QFF_TOUCH_PIN_SWAP = 0 leaves pin swaps out of the setup repair
# (qff_touch_up). The base's final stage of run route-14 was made with them.
export QFF_TOUCH_PIN_SWAP = 1
# Buffer chains on paths still under the setup margin after sizing
# (qff_shorten_buffer_chains): a chain's last buffer moves to the earliest
# buffer of the chain within QFF_TOUCH_CHAIN_REACH um that drives fewer than
# QFF_TOUCH_CHAIN_FANOUT loads (the Liberty fanout limit of 8).
export QFF_TOUCH_CHAIN_FANOUT = 8
export QFF_TOUCH_CHAIN_REACH = 150
