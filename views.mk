# HAND-OFF VIEWS
# The final database of the size that CHANNELS selects (flow.mk), and the
# folder names of its views and of its ECO's views
VIEWS_DB ?= $(STAGE_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
ifeq ($(CHANNELS),8)
VIEWS_NAME ?= ch8
VIEWS_ECO_NAME = ch8_eco
export PIN_TABLE_TITLE = Pin order of naivasha_qff_ch8
else
VIEWS_NAME ?= base
VIEWS_ECO_NAME = eco
endif
VIEWS_OUT ?= build/views/$(VIEWS_NAME)
# Mode constraints (% is the mode), and lines added to the timing models'
# SDC: the ECO's views take the second stepping's SDC of each mode, and its
# lines after the base's.
VIEWS_MODE_SDC ?= constraints/naivasha_qff_%.sdc
VIEWS_MODEL_EXTRA ?=

# Liberty of each corner
FLOW_HOME ?= /opt/orfs/flow
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
export VIEWS_SLOW_LIBS = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
export VIEWS_TYP_LIBS = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
export VIEWS_FAST_LIBS = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

VIEWS_TCL = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) \
  openroad -no_init -no_splash -exit -threads 3

VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_FILES = $(addprefix $(VIEWS_OUT)/naivasha_qff,.gds .lef .v _pg.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: view-files pin-table

view-files: $(VIEWS_FILES)

# GDS, abstract and netlists
$(VIEWS_OUT)/naivasha_qff.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/naivasha_qff.lef $(VIEWS_OUT)/naivasha_qff.v $(VIEWS_OUT)/naivasha_qff_pg.v &: \
    $(VIEWS_DB) scripts/views_layout.tcl
	mkdir -p $(@D)
	$(VIEWS_TCL) scripts/views_layout.tcl

# The driving cell of the clock ports would enter every arc of the timing
# models, so they are written from a copy of the functional SDC without it.
$(VIEWS_OUT)/naivasha_qff_func_model.sdc: constraints/naivasha_qff_func.sdc $(VIEWS_MODEL_EXTRA)
	mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell[ \t]/ { dropped++; next } { print } END { exit !dropped }' $< > $@.part
	for extra in $(VIEWS_MODEL_EXTRA); do grep -v '^source ' $$extra >> $@.part || exit 1; done
	mv $@.part $@

# Sign-off capacitance factors
VIEWS_RC = PLATFORM_DIR=$(VIEWS_PLATFORM) TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef \
  QFF_RC_SCALE_SLOW=1.12 QFF_RC_SCALE_TYP=1.0 QFF_RC_SCALE_FAST=0.88

# Each corner has a session of its own: with several corners loaded, the
# fast model gets the slow corner's clock-to-output and hides hold misses
# at the top.
$(VIEWS_OUT)/naivasha_qff_%.lib $(VIEWS_OUT)/naivasha_qff_%.spef: $(VIEWS_DB) \
    $(VIEWS_OUT)/naivasha_qff_func_model.sdc scripts/views_corner.tcl flow/scripts/layer_rc.tcl
	VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_OUT)/naivasha_qff_func_model.sdc $(VIEWS_RC) \
	  $(VIEWS_TCL) scripts/views_corner.tcl

# Mode constraints
$(VIEWS_OUT)/naivasha_qff_%.sdc: $(VIEWS_MODE_SDC) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/naivasha_qff_$(corner).spef) scripts/views_mode.tcl
	VIEWS_SDC=$< VIEWS_SDC_OUT=$@ $(VIEWS_TCL) scripts/views_mode.tcl

# PIN TABLE
pin-table: $(VIEWS_OUT)/pin_order.rst

$(VIEWS_OUT)/pin_order.rst: $(VIEWS_DB) scripts/pin_table.tcl
	mkdir -p $(@D)
	PIN_TABLE_DB=$(VIEWS_DB) PIN_TABLE_OUT=$@ \
	  PIN_TABLE_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
	  openroad -no_init -no_splash -exit -threads 3 scripts/pin_table.tcl
