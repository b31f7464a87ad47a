FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/naivasha_qff/base
FLOW_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/naivasha_qff/base

# ABC can hang when TMPDIR is a long path, so the flow gets a short one.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) TMPDIR=/tmp

# Own scripts run on a stage's database with the flow's variables.
FLOW_TCL = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl \
  openroad -no_init -no_splash -exit -threads $(FLOW_CORES)

flow_sdc_check = for mode in func shift flow; do \
	  CHECK_DB=$(1) CHECK_SDC=$(FLOW_ROOT)/constraints/naivasha_qff_$$mode.sdc \
	    $(FLOW_TCL) $(FLOW_SCRIPTS)/sdc_check.tcl || exit 1; \
	done

# STAGE INPUTS
# ORFS does not track the hook scripts. A stage's database is removed when one
# of its own inputs is newer, so that ORFS restarts from that stage. A change
# of a synthesis setting in config.mk needs 'make clean-flow'.
FLOW_STAGE_INPUTS = \
  1_2_yosys.v:$(FLOW_ROOT)/constraints/naivasha_qff_func.sdc \
  1_2_yosys.v:$(FLOW_ROOT)/constraints/naivasha_qff_flow.sdc \
  2_1_floorplan.odb:$(FLOW_ROOT)/flow/config.mk \
  2_1_floorplan.odb:$(FLOW_SCRIPTS)/floorplan_size.tcl \
  2_1_floorplan.odb:$(FLOW_SCRIPTS)/floorplan_post.tcl \
  2_1_floorplan.odb:$(FLOW_SCRIPTS)/make_tracks.tcl \
  2_1_floorplan.odb:$(FLOW_SCRIPTS)/fastroute.tcl \
  2_2_floorplan_macro.odb:$(FLOW_SCRIPTS)/macro_place.tcl \
  2_2_floorplan_macro.odb:$(FLOW_SCRIPTS)/regions.tcl \
  2_2_floorplan_macro.odb:$(FLOW_SCRIPTS)/checks.tcl \
  2_3_floorplan_tapcell.odb:$(FLOW_SCRIPTS)/tapcell.tcl \
  2_4_floorplan_pdn.odb:$(FLOW_SCRIPTS)/pdn.tcl \
  2_4_floorplan_pdn.odb:$(FLOW_SCRIPTS)/pdn_check.tcl \
  3_1_place_gp_skip_io.odb:$(FLOW_SCRIPTS)/scan_stitch.tcl \
  3_2_place_iop.odb:$(FLOW_SCRIPTS)/pins.tcl \
  3_5_place_dp.odb:$(FLOW_SCRIPTS)/detail_place_pre.tcl \
  3_5_place_dp.odb:$(FLOW_SCRIPTS)/region_members.tcl \
  3_5_place_dp.odb:$(FLOW_SCRIPTS)/place_repair.tcl

FLOW_STAGE_RESULTS = $(sort $(foreach input,$(FLOW_STAGE_INPUTS),$(FLOW_RESULTS)/$(firstword $(subst :, ,$(input)))))

$(foreach input,$(FLOW_STAGE_INPUTS),$(eval \
  $(FLOW_RESULTS)/$(firstword $(subst :, ,$(input))): $(lastword $(subst :, ,$(input)))))

$(FLOW_STAGE_RESULTS):
	rm -f $@

# STAGES
.PHONY: synth floorplan place check-floorplan clean-flow

synth: $(filter $(FLOW_RESULTS)/1_%,$(FLOW_STAGE_RESULTS))
	mkdir -p $(FLOW_WORK)
	$(ORFS) synth vars
	$(FLOW_TCL) $(FLOW_SCRIPTS)/synth_report.tcl
	$(call flow_sdc_check,$(FLOW_RESULTS)/1_synth.odb)

floorplan: synth $(filter $(FLOW_RESULTS)/2_%,$(FLOW_STAGE_RESULTS))
	$(ORFS) floorplan

place: floorplan $(filter $(FLOW_RESULTS)/3_%,$(FLOW_STAGE_RESULTS))
	$(ORFS) place
	$(call flow_sdc_check,$(FLOW_RESULTS)/3_place.odb)
	$(FLOW_TCL) $(FLOW_SCRIPTS)/timing_report.tcl

check-floorplan:
	$(FLOW_TCL) $(FLOW_ROOT)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)
