# ============================================================================
# Makefile : paxton-sova build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
BUILD   := build

.PHONY: all model cases cases-check unit-tests lane-test core-test io-test bench \
        check-rtl early ci floorplan-check signoff clean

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
	diff -r -q tests/cases $(BUILD)/cases --exclude=README.rst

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

# ----------------------------------------------------------------------------
# Sign-off on sources, and early constraint checks
# ----------------------------------------------------------------------------

check-rtl:
	$(SIGNOFF) run signoff/sova_lane.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/sova_top.toml --only lock,design,bench,mutants

# The lane is judged on its placed database, the top on its netlist, which
# needs the lane's views.
early:
	$(MAKE) lane-abstract-place
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/sova_lane.toml --early $(BUILD)/flow/sova_lane/place.odb
	$(SIGNOFF) run signoff/sova_top.toml --early $(BUILD)/flow/sova_top/synth.v

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model cases-check unit-tests check-rtl flow-ci floorplan-check early

clean:
	rm -rf $(BUILD)/*
