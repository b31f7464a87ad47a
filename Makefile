# Naivasha-QFF build and sign-off

SIGNOFF_CONFIG := signoff/naivasha_qff.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all bench mutants coverage early checks eco-checks check-floorplan ci signoff views clean

all: place

-include flow/flow.mk

# HAND-OFF
# GDS, abstract, timing models, netlists, SPEF and SDC of the final
# database, and its pin table (views.mk)
include views.mk
include eco/eco.mk

# Views and pin tables of the base (build/views/base) and of the second
# stepping's database (build/views/eco). Their pin orders must agree: edge,
# order, name, direction, layer and position of every pin (the antenna areas
# may differ).
views: final eco
	$(MAKE) --no-print-directory view-files pin-table
	$(MAKE) --no-print-directory view-files pin-table VIEWS_DB=$(ECO_OUT)/6_final.odb VIEWS_NAME=eco \
	  VIEWS_MODE_SDC=eco/naivasha_qff_eco_%.sdc VIEWS_MODEL_EXTRA=eco/naivasha_qff_eco_func.sdc
	for name in base eco; do \
	  awk 'NR > 1 && NF >= 6 { print $$1, $$2, $$3, $$4, $$5, $$6 } NR > 1 && NF < 6' \
	    build/views/$$name/pin_order.rst > build/views/$$name/pin_order.cmp || exit 1; \
	done
	cmp build/views/base/pin_order.cmp build/views/eco/pin_order.cmp \
	  || { echo "pin orders of the base and the ECO differ"; exit 1; }
pin-table: final

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# EARLY SIGN-OFF
# Constraints and taps of the placed database, in both modes.
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/ihp-sg13g2/naivasha_qff/base/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# OWN CHECKS
# Targets that signoff does not measure, on the newest stage database.
CHECK_TCL = openroad -no_init -no_splash -exit -threads 3

# Every script runs even when one before it misses a target; the target
# fails at the end if any did.
checks:
	status=0; \
	scripts/xcheck.sh || status=1; \
	scripts/scan_shift_sim.sh || status=1; \
	$(CHECK_TCL) scripts/targets.tcl || status=1; \
	$(CHECK_TCL) scripts/eco_estimate.tcl || status=1; \
	exit $$status

# SIGN-OFF
# The whole flow to GDS, the second stepping's ECO, the sign-off command on
# both configurations, the own checks of both and the runs table row of this
# build (runs/latest.rst). Every step runs even when one before it fails; the
# target fails at the end if any did.
ECO_SIGNOFF_CONFIG := signoff/naivasha_qff_eco.toml

eco-checks: eco
	$(CHECK_TCL) scripts/eco_targets.tcl

signoff: final eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(CHECK_TCL) scripts/eco_targets.tcl || status=1; \
	scripts/runs_table.py || status=1; \
	exit $$status

# CI
ci: bench mutants coverage place early check-floorplan

clean:
	rm -rf build/flow build/signoff build/eco build/views
