# ============================================================================
# Makefile : paxton-sova build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
BUILD   := build

.PHONY: all model cases cases-check unit-tests lane-test core-test io-test bench reset-test scan-test \
        check-rtl check-rtl-lane check-rtl-top early ci ci-rtl ci-tests ci-flow ci-verdict \
        floorplan-check signoff signoff-lane signoff-top \
        signoff-own-lane signoff-own-top signoff-after-top signoff-views signoff-verdict own-checks own-checks-lane own-checks-top \
        own-top-layout own-top-reset own-top-scan \
        release release-lane release-top clean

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

# The reset runs from random flops and SRAM contents under six seeds
reset-test:
	bash tests/bench/run.sh random

# Scan flush on the committed cases, faulty ones and scan_en protocol breaches
scan-test:
	bash tests/scan/run.sh cases

# ----------------------------------------------------------------------------
# Sign-off on sources, and early constraint checks
# ----------------------------------------------------------------------------

RTL_CHECKS := lock,design,bench,mutants,coverage
RTL_OUT    ?= $(BUILD)/signoff
RTL_JOBS   ?=
EARLY_JOBS ?=

check-rtl: check-rtl-lane check-rtl-top

check-rtl-lane:
	$(SIGNOFF) run signoff/sova_lane.toml --only $(RTL_CHECKS) --out $(RTL_OUT)/sova_lane $(if $(RTL_JOBS),-j $(RTL_JOBS))

check-rtl-top:
	$(SIGNOFF) run signoff/sova_top.toml --only $(RTL_CHECKS) --out $(RTL_OUT)/sova_top $(if $(RTL_JOBS),-j $(RTL_JOBS))

# The lane is judged on its placed database, the top on its netlist, which
# needs the lane's views.
early:
	$(MAKE) lane-abstract-place
	$(MAKE) top-synth TOP_VIEWS=$(CURDIR)/$(BUILD)/flow/sova_lane/abstract_place
	$(SIGNOFF) run signoff/sova_lane.toml --early $(BUILD)/flow/sova_lane/place.odb $(if $(EARLY_JOBS),-j $(EARLY_JOBS))
	$(SIGNOFF) run signoff/sova_top.toml --early $(BUILD)/flow/sova_top/synth.v $(if $(EARLY_JOBS),-j $(EARLY_JOBS))

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------

# From an empty build folder, or from one that an interrupted run left (each
# level's folder is kept while its inputs' content is unchanged): the lane
# to its routed views and clock figures; the lane's sign-off run beside the
# top's placement, tree and global route on those views; then the lane's own
# checks beside the top's routing and ECO (top-eco); then the top's sign-off,
# with the top's own post-layout checks and the hand-off views after its
# checks that need most memory (SIGNOFF_TOP_HEAVY), beside its drc. Two
# jobs of 19 to 28 GB never share the machine's 47. Every check runs, and
# the target fails if any failed.
# SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv.
SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_JOBS   ?= 4
SIGNOFF_RECORD ?=

# In make-signoff-5 these had ended 31 minutes into the top's 58, the Yosys
# proofs of mutants at up to 28 GB; drc alone ran on, at 8.3 GB.
SIGNOFF_TOP_HEAVY := parasitics gatesim equiv rtl mutants

signoff:
	$(MAKE) lane-abstract lane-clock
	$(MAKE) -j2 signoff-lane top-grt
	$(MAKE) -j2 signoff-own-lane top-eco
	rm -f $(SIGNOFF_OUT)/sova_top.status $(SIGNOFF_OUT)/sova_top.log
	$(MAKE) -j2 signoff-top signoff-after-top
	$(MAKE) signoff-verdict

signoff-lane:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/sova_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/sova_lane; \
	echo $$? > $(SIGNOFF_OUT)/sova_lane.status

# The log lies outside --out, which the run empties.
signoff-top:
	mkdir -p $(SIGNOFF_OUT)
	{ $(SIGNOFF) run signoff/sova_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/sova_top; \
	  echo $$? > $(SIGNOFF_OUT)/sova_top.status; } 2>&1 | tee $(SIGNOFF_OUT)/sova_top.log

# The top's own checks and the views read the sign-off's extraction, and run
# side by side beside its drc (-O keeps each target's output together).
signoff-after-top:
	mkdir -p $(SIGNOFF_OUT)
	bash scripts/await_checks.sh $(SIGNOFF_OUT)/sova_top.log $(SIGNOFF_OUT)/sova_top.status $(SIGNOFF_TOP_HEAVY)
	$(MAKE) -O -j2 signoff-own-top signoff-views

signoff-views:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -j1 views views-check; echo $$? > $(SIGNOFF_OUT)/views.status

signoff-own-lane:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) own-checks-lane; echo $$? > $(SIGNOFF_OUT)/own-checks-lane.status

signoff-own-top:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) own-checks-top; echo $$? > $(SIGNOFF_OUT)/own-checks-top.status

# A missing status counts as a failure
signoff-verdict:
	status=0; \
	for part in sova_lane sova_top own-checks-lane own-checks-top views; do \
	    result=$$(cat $(SIGNOFF_OUT)/$$part.status 2>/dev/null || echo missing); \
	    echo "signoff: $$part exit $$result"; \
	    [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

# Release bars on both levels, on the build of make signoff, whose figures
# runs/signoff.csv must already hold (SIGNOFF_RECORD=--record), since a
# release run compares with the record and cannot write it.
RELEASE_OUT := $(BUILD)/release

release: release-lane release-top
	status=0; \
	for part in sova_lane sova_top; do \
	    result=$$(cat $(RELEASE_OUT)/$$part.status 2>/dev/null || echo missing); \
	    echo "release: $$part exit $$result"; \
	    [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

release-lane release-top: release-%:
	mkdir -p $(RELEASE_OUT)
	$(SIGNOFF) run signoff/sova_$*.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/sova_$*; \
	echo $$? > $(RELEASE_OUT)/sova_$*.status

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

# The top's parts run side by side, OWN_TOP_JOBS at a time (each is single-
# threaded; four flat-timing sessions take about 18 GB), and -k runs every
# part when one fails; make then fails.
OWN_TOP_JOBS ?= 4
OWN_TOP_PARTS  = own-top-scan own-top-reset own-top-layout $(FLAT_TIMING_RUNS)

own-checks-top:
	$(MAKE) -O -k -j$(OWN_TOP_JOBS) $(OWN_TOP_PARTS)

own-top-layout:
	status=0; \
	$(MAKE) floorplan-check-top TOP_CHECK_DB=6_final.odb || status=1; \
	$(MAKE) clock-check-top || status=1; \
	$(MAKE) cells-check-top || status=1; \
	exit $$status

own-top-reset:
	bash tests/reset/run.sh all

own-top-scan:
	SCAN_LEVELS=sova_top bash tests/scan/run.sh design

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# Skew schedule table of the specification from a build's clock-tree checks,
# e.g. make skew-table SKEW_BUILD=/path/to/build SKEW_RUN=make-signoff-3
SKEW_BUILD ?= $(BUILD)
SKEW_RUN   ?=

.PHONY: skew-table
skew-table:
	$(PYTHON) scripts/skew_table.py --lane-variant $(LANE_FINAL_VARIANT) $(SKEW_BUILD) $(SKEW_RUN)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Three streams run side by side: the RTL checks of the top and then of the
# lane, which set the length of CI; the harnesses; the lane's flow in its
# order. The top's mutant proofs alone can fill the machine's memory, so the
# lane's run follows the top's instead of running beside it. Each part writes
# its log, status and seconds to build/ci. A part whose input failed is
# marked as not run, and the target fails unless every part passed.
CI_OUT        := $(BUILD)/ci
CI_RTL_JOBS   ?= 6
CI_EARLY_JOBS ?= 3
CI_PARTS      := check-rtl-top check-rtl-lane model cases-check lane-test core-test io-test scan-test \
                 bench reset-test flow-ci floorplan-check early

# $(call ci_part,target,part it needs,variables)
ci_part = start=$$(date +%s); \
	if [ -n "$(2)" ] && [ "$$(cat $(CI_OUT)/$(2).status 2>/dev/null)" != 0 ]; then \
	    echo "not run, $(2) failed" > $(CI_OUT)/$(1).status; \
	else \
	    $(MAKE) --no-print-directory $(1) $(3) > $(CI_OUT)/$(1).log 2>&1; \
	    echo $$? > $(CI_OUT)/$(1).status; \
	fi; \
	echo $$(( $$(date +%s) - start )) > $(CI_OUT)/$(1).seconds; \
	echo "ci: $(1) ended, status $$(cat $(CI_OUT)/$(1).status), $$(cat $(CI_OUT)/$(1).seconds) s"

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-rtl & $(MAKE) --no-print-directory ci-tests & \
	$(MAKE) --no-print-directory ci-flow & wait
	$(MAKE) --no-print-directory ci-verdict

ci-rtl:
	@$(call ci_part,check-rtl-top,,RTL_JOBS=$(CI_RTL_JOBS) RTL_OUT=$(CI_OUT))
	@$(call ci_part,check-rtl-lane,,RTL_JOBS=$(CI_RTL_JOBS) RTL_OUT=$(CI_OUT))

ci-tests:
	@$(call ci_part,model)
	@$(call ci_part,cases-check)
	@$(call ci_part,lane-test)
	@$(call ci_part,core-test)
	@$(call ci_part,io-test)
	@$(call ci_part,scan-test)
	@$(call ci_part,bench)
	@$(call ci_part,reset-test)

ci-flow:
	@$(call ci_part,flow-ci)
	@$(call ci_part,floorplan-check,flow-ci)
	@$(call ci_part,early,flow-ci,EARLY_JOBS=$(CI_EARLY_JOBS))

# The end of each failed part's log, then every part's result. A missing
# status counts as a failure.
ci-verdict:
	@failed=0; \
	for part in $(CI_PARTS); do \
	    result=$$(cat $(CI_OUT)/$$part.status 2>/dev/null || echo missing); \
	    [ "$$result" = 0 ] && continue; \
	    failed=$$((failed + 1)); \
	    echo "ci: $$part failed ($$result), end of $(CI_OUT)/$$part.log:"; \
	    tail -n 25 $(CI_OUT)/$$part.log 2>/dev/null | sed 's/^/    /'; \
	done; \
	for part in $(CI_PARTS); do \
	    result=$$(cat $(CI_OUT)/$$part.status 2>/dev/null || echo missing); \
	    case $$result in 0) result=passed ;; [0-9]*) result="failed, exit $$result" ;; esac; \
	    printf 'ci: %-16s %-26s %6s s\n' $$part "$$result" "$$(cat $(CI_OUT)/$$part.seconds 2>/dev/null)"; \
	done; \
	echo "ci: $$(( $(words $(CI_PARTS)) - failed )) passed, $$failed failed"; \
	[ $$failed = 0 ]

clean:
	rm -rf $(BUILD)/*
