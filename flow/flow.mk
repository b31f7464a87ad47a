FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

# SIZES
# CHANNELS = 7 builds the released block naivasha_qff, CHANNELS = 8 the
# derivative naivasha_qff_ch8 from the same RTL and scripts, with its own
# configuration (flow/config_ch8.mk, which reads config.mk first) and its own
# build folder. FLOW_CONFIGS lists the configuration files whose sections the
# stage stamps read, the last one being the one that the flow reads.
CHANNELS ?= 7
ifeq ($(CHANNELS),7)
FLOW_CORES ?= 8
FLOW_CONFIGS = flow/config.mk
FLOW_VARIANT = base
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_PICTURES = $(FLOW_ROOT)/build
FLOW_PICTURE_WIDTH = 1200
else ifeq ($(CHANNELS),8)
# The derivative's runs from ch8-route-06 on use 7 threads, beside the
# base's 8; a run repeats exactly only at the thread count it was made with.
FLOW_CORES ?= 7
FLOW_CONFIGS = flow/config.mk flow/config_ch8.mk
FLOW_VARIANT = ch8
FLOW_WORK = $(FLOW_ROOT)/build/flow_ch8
FLOW_PICTURES = $(FLOW_WORK)
FLOW_PICTURE_WIDTH = 800
else
$(error CHANNELS is 7 (naivasha_qff) or 8 (naivasha_qff_ch8), not $(CHANNELS))
endif
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/naivasha_qff/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/naivasha_qff/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/naivasha_qff/$(FLOW_VARIANT)

# ABC can hang when TMPDIR is a long path, so the flow gets a short one.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/$(lastword $(FLOW_CONFIGS)) WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) TMPDIR=/tmp

# Own scripts run on a stage's database with the flow's variables.
FLOW_TCL = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl \
  openroad -no_init -no_splash -exit -threads $(FLOW_CORES)

flow_sdc_check = for mode in func shift flow; do \
	  CHECK_DB=$(1) CHECK_SDC=$(FLOW_ROOT)/constraints/naivasha_qff_$$mode.sdc \
	    $(FLOW_TCL) $(FLOW_SCRIPTS)/sdc_check.tcl || exit 1; \
	done

# STAGE STAMPS
# A stage's database is current when the sha1 stored beside it matches the
# stamp of its inputs: the previous stage's stamp, the stage's own sections
# of the configuration files and the files listed here. Dates are not used, because every
# checkout lays the files anew. ORFS's own steps are run with its do- targets,
# which skip its date checks. A setting must sit in the section of the first
# stage that reads it.
STAGE_STAMP = $(FLOW_SCRIPTS)/stage_stamp.sh

SYNTH_SECTIONS = TOP|DESIGN|SRAM VIEWS|CORNERS|RUNS|SYNTHESIS
SYNTH_INPUTS = $(patsubst $(FLOW_ROOT)/%,%,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))) \
  constraints/naivasha_qff_func.sdc \
  constraints/naivasha_qff_flow.sdc /opt/signoff/sdc.tcl
FLOORPLAN_INPUTS = $(addprefix flow/scripts/,floorplan_size.tcl floorplan_post.tcl \
  make_tracks.tcl fastroute.tcl macro_place.tcl regions.tcl checks.tcl tapcell.tcl \
  pdn.tcl pdn_check.tcl layer_rc.tcl)
PLACE_INPUTS = $(addprefix flow/scripts/,scan_stitch.tcl pins.tcl global_place_post.tcl band_members.tcl tie_share.tcl \
  detail_place_pre.tcl region_members.tcl place_repair.tcl checks.tcl)
CTS_INPUTS = $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl leaf_place.tcl sram_outputs.tcl sram_clock.tcl \
  buffer_chains.tcl clock_procs.tcl region_members.tcl checks.tcl)
GRT_INPUTS = $(addprefix flow/scripts/,grt_pre.tcl grt_post.tcl region_members.tcl checks.tcl)
ROUTE_INPUTS = $(addprefix flow/scripts/,route_post.tcl fill_post.tcl checks.tcl)
ECO_STAGE_INPUTS = $(addprefix flow/scripts/,eco.tcl eco_procs.tcl buffer_chains.tcl clock_procs.tcl checks.tcl)
FINAL_INPUTS = $(addprefix flow/scripts/,touch_rounds.sh touch_extract.tcl touch_up.tcl touch_procs.tcl eco_procs.tcl \
  layer_rc.tcl final_post.tcl checks.tcl)

# $(1) result, $(2) previous result or -, $(3) config sections, $(4) inputs,
# $(5) ORFS targets, $(6) own commands after them
run_stage = cd $(FLOW_ROOT) && \
	previous=$(if $(filter -,$(2)),-,$(FLOW_RESULTS)/$(2).sha1) && \
	stamp=$$($(STAGE_STAMP) "$(FLOW_CONFIGS)" "$(3)" $$previous $(4)) && \
	if [ -f $(FLOW_RESULTS)/$(1) ] && [ "$$stamp" = "$$(cat $(FLOW_RESULTS)/$(1).sha1 2>/dev/null)" ]; then \
	  echo "$(1) is current"; \
	else \
	  rm -f $(FLOW_RESULTS)/$(1).sha1 && \
	  $(ORFS) $(5) && \
	  $(6) && \
	  echo $$stamp > $(FLOW_RESULTS)/$(1).sha1; \
	fi

# STAGES
# Typical times on 8 cores at 37,000 placed cells: synth 1 min, floorplan
# 1 min, place 8 min, cts 6 min, grt 13 min (pin access 2, routing with 50
# overflow rounds 7, antenna repair 3).
.PHONY: synth floorplan place cts grt route finish final flow-vars check-floorplan \
  layout-images clean-flow

# The flow's generate-vars.sh writes vars.sh anew but appends to vars.tcl
# and vars.gdb, so they are removed first; otherwise every make run adds a
# copy of every variable (seven in run route-11's build).
flow-vars:
	mkdir -p $(FLOW_WORK)
	rm -f $(FLOW_OBJECTS)/vars.tcl $(FLOW_OBJECTS)/vars.gdb
	$(ORFS) vars

synth: flow-vars
	@$(call run_stage,1_synth.odb,-,$(SYNTH_SECTIONS),$(SYNTH_INPUTS),\
	  do-yosys-canonicalize do-yosys do-1_synth,\
	  $(FLOW_TCL) $(FLOW_SCRIPTS)/synth_report.tcl && \
	  $(call flow_sdc_check,$(FLOW_RESULTS)/1_synth.odb))

floorplan: synth
	@$(call run_stage,2_floorplan.odb,1_synth.odb,FLOORPLAN,$(FLOORPLAN_INPUTS),\
	  do-floorplan,true)

place: floorplan
	@$(call run_stage,3_place.odb,2_floorplan.odb,PLACEMENT,$(PLACE_INPUTS),\
	  do-place,\
	  $(call flow_sdc_check,$(FLOW_RESULTS)/3_place.odb) && \
	  $(FLOW_TCL) $(FLOW_SCRIPTS)/timing_report.tcl)

cts: place
	@$(call run_stage,4_cts.odb,3_place.odb,CLOCK TREE,$(CTS_INPUTS),\
	  do-cts,$(FLOW_TCL) $(FLOW_SCRIPTS)/cts_report.tcl)

grt: cts
	@$(call run_stage,5_1_grt.odb,4_cts.odb,GLOBAL ROUTE,$(GRT_INPUTS),\
	  do-5_1_grt,true)

route: grt
	@$(call run_stage,5_route.odb,5_1_grt.odb,DETAILED ROUTE,$(ROUTE_INPUTS),\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,true)

# The finish stage is the ECO on the routed database (eco.tcl, as the flow's
# POST_DENSITY_FILL_TCL), kept as 6_1_eco.odb; the final stage starts from a
# copy of it, runs the touch-up's rounds (touch_rounds.sh) and writes the
# final report and GDS.
finish: route
	@$(call run_stage,6_1_eco.odb,5_route.odb,FINISH,$(ECO_STAGE_INPUTS),\
	  do-6_1_fill do-6_1_fill.sdc,\
	  cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_eco.odb)

final: finish
	@$(call run_stage,6_final.gds,6_1_eco.odb,TOUCH UP,$(FINAL_INPUTS),\
	  do-6_1_fill.sdc,\
	  cp $(FLOW_RESULTS)/6_1_eco.odb $(FLOW_RESULTS)/6_1_fill.odb && \
	  FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl FLOW_HOME=$(FLOW_HOME) RESULTS=$(FLOW_RESULTS) LOGS=$(FLOW_LOGS) \
	    $(FLOW_SCRIPTS)/touch_rounds.sh $(FLOW_CORES) && \
	  $(ORFS) do-6_final.sdc do-6_report do-gds)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk layout-images CHANNELS=$(CHANNELS)

check-floorplan:
	$(FLOW_TCL) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# LAYOUT PICTURES
# KLayout draws the placed database and, once it exists, the routed GDS.
layout-images:
	$(FLOW_TCL) $(FLOW_SCRIPTS)/write_layout_def.tcl
	cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd objects=$(FLOW_OBJECTS) -rd results=$(FLOW_RESULTS) \
	  -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd out=$(FLOW_PICTURES) \
	  -rd picture_width=$(FLOW_PICTURE_WIDTH) \
	  -r $(FLOW_SCRIPTS)/layout_image.py

clean-flow:
	rm -rf $(FLOW_WORK)
