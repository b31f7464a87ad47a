# Eight-channel derivative naivasha_qff_ch8: the same RTL and flow as the
# released seven-channel block, at N_CH = 8 (twelve SRAMs, eight sample
# streams). Every setting of config.mk holds unless this file sets it again;
# make's CHANNELS = 8 selects it (flow.mk). The stage stamps read the
# sections of both files.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
# The RTL's channel count (the top's parameter N_CH) comes from this define.
export VERILOG_DEFINES = -DQFF_N_CH=8

# FLOORPLAN
# The fire counters join their channel's datapath region, beside the decision
# unit that increments them. At the strips' west ends, next to the APB status
# read that is their only other reader, each count crossed the band twice
# (sequencer, decision unit, counter) through a 16-stage ripple increment,
# and band 3's missed setup by 0.34 ns in run ch8-route-01.
export QFF_DATAPATH_CELLS = */u_sequencer/fires*

# PLACEMENT
# Cells join a datapath region's group by their location clamped into the
# core (region_members.tcl): in run ch8-route-06 a clock buffer above the
# core's edge was left out and could not be legalized.
export QFF_REGION_CLAMP = 1

# CLOCK TREE
# Each register joins the tap of the column that it stands in (cts_pre.tcl).
export QFF_CLOCK_TAP_BY_COLUMN = 1
# FINISH
# Antenna buffers (qff_antenna_buffers, in the touch-up): in run
# ch8-route-03 one net kept a Metal3 ratio of 350 against 200 at a nand3_1
# input through every round of diode repair, and sign-off's antenna check
# failed on it. A gate pin still over a rule gets a buf_8 beside it. In a
# scratch session on that database the first round mended the net and its
# route broke the rule on another one, so up to four rounds are run, each
# only while a violation is left.
export QFF_ANTENNA_BUFFER = sg13g2_buf_8
export QFF_ANTENNA_BUFFER_ROUNDS = 4
# TOUCH UP
# The touch-up's setup repair sizes cells without pin swaps (qff_touch_up):
# in run ch8-route-07 the swaps' gain on a sequencer's path to its timeline
# SRAM's A_WEN was lost twice once the swapped nets were routed, and
# sign-off's setup at slow failed on that path at -0.025 ns.
export QFF_TOUCH_PIN_SWAP = 0
