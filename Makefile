# Naivasha-QFF build and sign-off

SIGNOFF_JOBS   ?= 8

.PHONY: all bench mutants coverage early checks eco-checks check-floorplan clock-report ci derivative-bench clock-balance reset-check signoff views clean

all: place

-include flow/flow.mk

# SIZES
# CHANNELS = 7 (flow.mk's default) selects the released block and CHANNELS = 8
# the eight-channel derivative naivasha_qff_ch8. The derivative's runs of
# single sign-off groups write to build/signoff/ch8. Whole runs write to the
# sign-off command's own folder of each configuration, such as
# build/signoff/naivasha_qff_ch8.
ifeq ($(CHANNELS),8)
DESIGN_FILE := design_ch8.json
SIGNOFF_CONFIG := signoff/naivasha_qff_ch8.toml
ECO_SIGNOFF_CONFIG := signoff/naivasha_qff_ch8_eco.toml
SIGNOFF_OUT := build/signoff/ch8
XCHECK_OUT := build/verif/xcheck_ch8
RUNS_TABLE_ARGS := --signoff build/signoff/naivasha_qff_ch8/report.json --out runs/latest_ch8.rst
else
DESIGN_FILE := design.json
SIGNOFF_CONFIG := signoff/naivasha_qff.toml
ECO_SIGNOFF_CONFIG := signoff/naivasha_qff_eco.toml
SIGNOFF_OUT := build/signoff
XCHECK_OUT := build/verif/xcheck
RUNS_TABLE_ARGS := --signoff build/signoff/naivasha_qff/report.json --out runs/latest.rst
endif
STAGE_RESULTS = $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_RESULTS))

# HAND-OFF
# GDS, abstract, timing models, netlists, SPEF and SDC of the final
# database, and its pin table (views.mk)
include views.mk
include eco/eco.mk

# Views and pin tables of the base (build/views/base, or build/views/ch8 for
# the derivative) and of the second stepping's database (build/views/eco or
# build/views/ch8_eco). Their pin orders must agree: edge, order, name,
# direction, layer and position of every pin (the antenna areas may differ).
views: final eco
	$(MAKE) --no-print-directory view-files pin-table
	$(MAKE) --no-print-directory view-files pin-table VIEWS_DB=$(ECO_OUT)/6_final.odb VIEWS_NAME=$(VIEWS_ECO_NAME) \
	  VIEWS_MODE_SDC=eco/naivasha_qff_eco_%.sdc VIEWS_MODEL_EXTRA=eco/naivasha_qff_eco_func.sdc
	for name in $(VIEWS_NAME) $(VIEWS_ECO_NAME); do \
	  awk 'NR > 1 && NF >= 6 { print $$1, $$2, $$3, $$4, $$5, $$6 } NR > 1 && NF < 6' \
	    build/views/$$name/pin_order.rst > build/views/$$name/pin_order.cmp || exit 1; \
	done
	cmp build/views/$(VIEWS_NAME)/pin_order.cmp build/views/$(VIEWS_ECO_NAME)/pin_order.cmp \
	  || { echo "pin orders of the base and the ECO differ"; exit 1; }
pin-table: final

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

# EARLY SIGN-OFF
# Constraints and taps of the placed database, in both modes.
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# OWN CHECKS
# Targets that signoff does not measure, on the newest stage database. The
# scripts find the size's databases and reports through its flow variables.
CHECK_VARS = FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl
CHECK_TCL = $(CHECK_VARS) openroad -no_init -no_splash -exit -threads 3

# Every script runs even when one before it misses a target; the target
# fails at the end if any did.
checks:
	status=0; \
	XCHECK_DESIGN=$(DESIGN_FILE) XCHECK_BUILD=$(XCHECK_OUT) scripts/xcheck.sh || status=1; \
	$(CHECK_VARS) scripts/scan_shift_sim.sh || status=1; \
	$(CHECK_TCL) scripts/targets.tcl || status=1; \
	$(CHECK_TCL) scripts/eco_estimate.tcl || status=1; \
	exit $$status

# Clock insertion of the final database at slow and at fast, one corner a
# session, by band and column (scripts/clock_bands.tcl), for the
# integration notes; a report, not a check with a limit.
clock-report: final
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CHECK_DB=$(STAGE_RESULTS)/6_final.odb $(CHECK_TCL) scripts/clock_bands.tcl || exit 1; \
	done

# What balancing the west column's clock with the other columns would cost
# in setup and hold on the final database, at slow and at fast, one corner a
# session (scripts/clock_balance_probe.tcl); a report, not a check with a
# limit, and the database is not changed.
clock-balance: final
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CHECK_DB=$(STAGE_RESULTS)/6_final.odb $(CHECK_TCL) scripts/clock_balance_probe.tcl || exit 1; \
	done

# Asynchronous resets of the RTL, both sizes (scripts/reset_check.py): no
# register that reaches an SRAM input has one, and each reset port acts at
# once only on its own clock's registers. Then the proof that the SRAM access
# enable is low while the clocked reset's clear starts (scripts/reset_gate.sby).
reset-check:
	scripts/reset_check.py --out build/reset_check design.json design_ch8.json
	rm -rf build/reset_gate && cd scripts && sby -f -d ../build/reset_gate reset_gate.sby

# The floorplan check (flow.mk) holds the database to the size's channel
# count and to the die area of its locked limits.
check-floorplan: export CHECK_CHANNELS = $(CHANNELS)
check-floorplan: export CHECK_SIGNOFF = $(SIGNOFF_CONFIG)

# SIGN-OFF
# The whole flow to GDS, the second stepping's ECO, the sign-off command on
# both configurations, the own checks of both and the runs table row of this
# build (runs/latest.rst, or runs/latest_ch8.rst). Every step runs even when
# one before it fails; the target fails at the end if any did.
eco-checks: eco
	ECO_DB=$(ECO_OUT)/6_final.odb $(CHECK_TCL) scripts/eco_targets.tcl

# The derivative's base is signed off while the second stepping's ECO runs,
# on the threads that the ECO leaves (SIGNOFF_JOBS less its ECO_THREADS);
# the ECO's sign-off starts once the ECO's database exists, on the threads
# that the ECO frees, beside the base's or after it. Each run's output goes to a log of
# its own and is printed once both have ended, so that their lines do not
# interleave. The seven-channel block's two runs follow the ECO, one after
# the other.
ifeq ($(CHANNELS),8)
SIGNOFF_AFTER_ECO = $$(( $(SIGNOFF_JOBS) > $(ECO_THREADS) ? $(ECO_THREADS) : $(SIGNOFF_JOBS) ))
SIGNOFF_BESIDE_ECO = $$(( $(SIGNOFF_JOBS) > $(ECO_THREADS) ? $(SIGNOFF_JOBS) - $(ECO_THREADS) : 1 ))
SIGNOFF_PREREQUISITES = final
signoff_runs = mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_BESIDE_ECO) > $(SIGNOFF_OUT)/signoff.log 2>&1 & base=$$!; \
	echo "signoff run on $(SIGNOFF_CONFIG), $(SIGNOFF_BESIDE_ECO) threads, beside the ECO; log in $(SIGNOFF_OUT)"; \
	if $(MAKE) --no-print-directory eco; then \
	  echo "signoff run on $(ECO_SIGNOFF_CONFIG), $(SIGNOFF_AFTER_ECO) threads; log in $(SIGNOFF_OUT)"; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_AFTER_ECO) > $(SIGNOFF_OUT)/signoff_eco.log 2>&1 || status=1; \
	else \
	  status=1; echo "the second stepping's ECO failed, so its sign-off did not run" > $(SIGNOFF_OUT)/signoff_eco.log; \
	fi; \
	wait $$base || status=1; \
	cat $(SIGNOFF_OUT)/signoff.log $(SIGNOFF_OUT)/signoff_eco.log;
else
SIGNOFF_PREREQUISITES = final eco
signoff_runs = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1;
endif

signoff: $(SIGNOFF_PREREQUISITES)
	status=0; \
	$(signoff_runs) \
	$(MAKE) --no-print-directory checks || status=1; \
	ECO_DB=$(ECO_OUT)/6_final.odb $(CHECK_TCL) scripts/eco_targets.tcl || status=1; \
	$(CHECK_VARS) scripts/runs_table.py $(RUNS_TABLE_ARGS) || status=1; \
	exit $$status

# CI
# The derivative's bench runs beside the base's.
ci: bench derivative-bench reset-check mutants coverage place early check-floorplan

derivative-bench:
	$(MAKE) --no-print-directory bench CHANNELS=8

clean:
	rm -rf build/flow build/signoff build/eco build/views
