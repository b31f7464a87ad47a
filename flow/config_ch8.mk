# Eight-channel derivative naivasha_qff_ch8: the same RTL and flow as the
# released seven-channel block, at N_CH = 8 (twelve SRAMs, eight sample
# streams). Every setting of config.mk holds unless this file sets it again;
# make's CHANNELS = 8 selects it (flow.mk). The stage stamps read the
# sections of both files.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
# The RTL's channel count (the top's parameter N_CH) comes from this define.
export VERILOG_DEFINES = -DQFF_N_CH=8
