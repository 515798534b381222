# ============================================================================
# Makefile : paxton-sova build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
BUILD   := build

.PHONY: all model cases cases-check unit-tests lane-test core-test io-test bench scan-test \
        check-rtl early ci floorplan-check signoff signoff-lane signoff-top \
        signoff-own-lane signoff-own-top signoff-verdict own-checks own-checks-lane own-checks-top clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	# every file the generator writes equals the committed one
	status=0; for file in $(BUILD)/cases/*; do \
	    cmp $$file tests/cases/$$(basename $$file) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Unit harnesses and the top-level bench
# ----------------------------------------------------------------------------

lane-test:
	bash tests/lane/run.sh

core-test:
	bash tests/core/run.sh

io-test:
	bash tests/io/run.sh

unit-tests: lane-test core-test io-test

bench:
	bash tests/bench/run.sh

# Scan flush on the committed cases, faulty ones and scan_en protocol breaches
scan-test:
	bash tests/scan/run.sh cases

# ----------------------------------------------------------------------------
# Sign-off on sources, and early constraint checks
# ----------------------------------------------------------------------------

check-rtl:
	$(SIGNOFF) run signoff/sova_lane.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/sova_top.toml --only lock,design,bench,mutants,coverage

# The lane is judged on its placed database, the top on its netlist, which
# needs the lane's views.
early:
	$(MAKE) lane-abstract-place
	$(MAKE) top-synth TOP_VIEWS=$(CURDIR)/$(BUILD)/flow/sova_lane/abstract_place
	$(SIGNOFF) run signoff/sova_lane.toml --early $(BUILD)/flow/sova_lane/place.odb
	$(SIGNOFF) run signoff/sova_top.toml --early $(BUILD)/flow/sova_top/synth.v

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------

# From an empty build folder, or from one that an interrupted run left (each
# level's folder is kept while its inputs' content is unchanged): the lane
# to its routed views and clock figures; the lane's sign-off run beside the
# top's placement, tree and global route on those views; then one large job
# at a time, since each takes 19 to 28 GB of the machine's 47: the top's
# routing, its ECO (top-eco), its sign-off and the project's own
# post-layout checks. Every check runs, and the target fails if any failed.
# SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv.
SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_JOBS   ?= 4
SIGNOFF_RECORD ?=

signoff:
	$(MAKE) lane-abstract lane-clock
	$(MAKE) -j2 signoff-lane top-grt
	$(MAKE) -j2 signoff-own-lane top-eco
	$(MAKE) signoff-top
	$(MAKE) signoff-own-top
	$(MAKE) signoff-verdict

signoff-lane:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/sova_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/sova_lane; \
	echo $$? > $(SIGNOFF_OUT)/sova_lane.status

signoff-top:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/sova_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/sova_top; \
	echo $$? > $(SIGNOFF_OUT)/sova_top.status

signoff-own-lane:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) own-checks-lane; echo $$? > $(SIGNOFF_OUT)/own-checks-lane.status

signoff-own-top:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) own-checks-top; echo $$? > $(SIGNOFF_OUT)/own-checks-top.status

# A missing status counts as a failure
signoff-verdict:
	status=0; \
	for part in sova_lane sova_top own-checks-lane own-checks-top; do \
	    result=$$(cat $(SIGNOFF_OUT)/$$part.status 2>/dev/null || echo missing); \
	    echo "signoff: $$part exit $$result"; \
	    [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

# What signoff does not measure: floorplan and chains, clock trees, cell
# shares, flat timing, the four-state reset simulation and the scan flush.
# The lane's part runs beside the top's ECO, the top's after its sign-off.
own-checks: own-checks-lane own-checks-top

own-checks-lane:
	status=0; \
	$(MAKE) floorplan-check LANE_CHECK_DB=6_final.odb || status=1; \
	$(MAKE) clock-check-lane || status=1; \
	$(MAKE) cells-check-lane || status=1; \
	SCAN_LEVELS=sova_lane bash tests/scan/run.sh design || status=1; \
	exit $$status

own-checks-top:
	status=0; \
	$(MAKE) floorplan-check-top TOP_CHECK_DB=6_final.odb || status=1; \
	$(MAKE) clock-check-top || status=1; \
	$(MAKE) cells-check-top || status=1; \
	$(MAKE) flat-timing || status=1; \
	bash tests/reset/run.sh all || status=1; \
	SCAN_LEVELS=sova_top bash tests/scan/run.sh design || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model cases-check unit-tests scan-test check-rtl flow-ci floorplan-check early

clean:
	rm -rf $(BUILD)/*
