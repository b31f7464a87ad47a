# SECOND STEPPING ECO
# On the final database of the size that CHANNELS selects (flow.mk)
ECO_BASE_DB ?= $(STAGE_RESULTS)/6_final.odb
# Runs repeat exactly only at one thread count, so it is pinned: 8 for
# both sizes. On the derivative's database the first round's detailed route
# took two hours on 4 threads for its 30 iterations (run ch8-eco-01); on
# route-14's database the seven-channel ECO's first two rounds took 59 and
# 44 minutes on 4 threads (release 1.0's whole ECO took 75 minutes).
ECO_THREADS = 8
ifeq ($(CHANNELS),8)
ECO_OUT ?= build/eco_ch8
# The derivative's route options (eco.tcl, run ch8-eco-02): the incremental
# global route keeps its first pass, and a clean-up also reroutes the nets
# of the cells within 3 um of a violation (6 um on its second attempt).
ECO_OPTIONS = ECO_GRT_ALLOW_CONGESTION=1 ECO_CLEAN_MARGIN=3
else
ECO_OUT ?= build/eco
ECO_OPTIONS =
endif

FLOW_HOME ?= /opt/orfs/flow
ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
ECO_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty of each corner
export ECO_SLOW_LIBS = $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ECO_SRAM)/lib/$(ECO_SRAM_NAME)_slow_1p08V_125C.lib
export ECO_FAST_LIBS = $(ECO_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(ECO_SRAM)/lib/$(ECO_SRAM_NAME)_fast_1p32V_m55C.lib

# Extraction rules and the sign-off's capacitance factors (layer_rc.tcl)
ECO_RC = PLATFORM_DIR=$(ECO_PLATFORM) TECH_LEF=$(ECO_PLATFORM)/lef/sg13g2_tech.lef \
  RCX_RULES=$(ECO_PLATFORM)/rcx_patterns.rules QFF_RC_SCALE_SLOW=1.12 QFF_RC_SCALE_FAST=0.88

.PHONY: eco

eco: $(ECO_OUT)/6_final.gds

# A run that fails leaves its database as 6_final-failed.odb, so that make
# does not take it for a finished one.
$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def &: $(ECO_BASE_DB) eco/run.tcl eco/eco.tcl eco/clock_mend.tcl eco/extract.tcl \
    eco/naivasha_qff_eco_func.sdc constraints/naivasha_qff_func.sdc flow/scripts/layer_rc.tcl
	mkdir -p $(ECO_OUT)
	rm -f $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.gds
	$(ECO_RC) ECO_BASE_DB=$(ECO_BASE_DB) ECO_OUT=$(ECO_OUT) ECO_THREADS=$(ECO_THREADS) ECO_LOG=$(ECO_OUT)/eco.log $(ECO_OPTIONS) \
	  openroad -no_init -no_splash -exit -threads $(ECO_THREADS) eco/run.tcl > $(ECO_OUT)/eco.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/eco.log; for file in $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def; do \
	         [ ! -f $$file ] || mv $$file $${file%.*}-failed.$${file##*.}; done; exit 1; }

# ESTIMATE
# The derivative's ECO waits for the estimate of the share of instances that
# it will touch, made on the same database and kept beside its results. The
# estimate only reads the database, so it does not count as an input of the
# ECO. When it fails, its output is kept as estimate-failed.txt and the ECO
# does not start.
ifeq ($(CHANNELS),8)
$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def: | $(ECO_OUT)/estimate.txt

$(ECO_OUT)/estimate.txt: $(ECO_BASE_DB) scripts/eco_estimate.tcl scripts/check_session.tcl
	mkdir -p $(ECO_OUT)
	rm -f $@ $(ECO_OUT)/estimate-failed.txt
	CHECK_DB=$(ECO_BASE_DB) FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl \
	  openroad -no_init -no_splash -exit -threads 3 scripts/eco_estimate.tcl > $(ECO_OUT)/estimate.part 2>&1; \
	  status=$$?; cat $(ECO_OUT)/estimate.part; \
	  if [ $$status -ne 0 ]; then mv $(ECO_OUT)/estimate.part $(ECO_OUT)/estimate-failed.txt; \
	    echo "ECO estimate failed, see $(ECO_OUT)/estimate-failed.txt"; exit 1; fi
	mv $(ECO_OUT)/estimate.part $@
endif

# GDS as ORFS streams it (do-klayout, do-gds-merged): the technology's LEF
# paths count from the DEF's folder, so the layer file is made for this one.
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ECO_PLATFORM)/sg13g2.lyt \
	  --output $(ECO_OUT)/klayout.lyt \
	  --lef-files $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(ECO_SRAM)/lef/$(ECO_SRAM_NAME).lef \
	  --reference-dir $(ECO_OUT) \
	  --map-files $(ECO_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=naivasha_qff \
	  -rd in_def=$(ECO_OUT)/6_final.def \
	  -rd in_files="$(ECO_PLATFORM)/gds/sg13g2_stdcell.gds $(ECO_SRAM)/gds/$(ECO_SRAM_NAME).gds" \
	  -rd seal_file="" \
	  -rd out_file=$(ECO_OUT)/6_final.part.gds \
	  -rd tech_file=$(ECO_OUT)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	mv $(ECO_OUT)/6_final.part.gds $@
