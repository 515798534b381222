# ============================================================================
# flow.mk : implementation targets for the lane and the top
# ============================================================================

FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8

# The platform sets DONT_USE_CELLS with '=', so only make's command line
# overrides it. DFFHQx4 has no scan twin (the library has no DFFHQNx4).
# SLVT buffers and inverters are barred to hold SLVT under a third of the
# cells; SLVT logic stays available.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
                 BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL

# Thread counts are pinned per level and for each level's routing, since a
# run repeats exactly only at the same count. make signoff routes the lane
# alone on all 15 cores, builds the top's placement, tree and global route
# beside the lane's sign-off run on three threads, and routes the top beside
# the lane's own checks (single-threaded) and runs its ECO alone. The top's
# route took 42:24 on 14 threads against 37:19 on 12, with 29% more CPU time
# (run record make-signoff, make-signoff-7), so it stays at 12; the lane's
# took 1:32:21 on 15 against 1:48:54 on 12 at about the same CPU time.
LANE_CORES       ?= $(FLOW_CORES)
LANE_ROUTE_CORES ?= 15
TOP_CORES        ?= 3
TOP_ROUTE_CORES  ?= 12

# -j1: under make signoff's parallel steps the flow's own Makefile loses the
# order of its stage files (no rule for 5_1_grt.sdc), so it runs serially.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS="$(FLOW_DONT_USE)"

# LANE_JSON and TOP_JSON point a trial at other sources, FLOW_BUILD at
# another build folder.
LANE_FLOW = $(ORFS) NUM_CORES=$(LANE_CORES) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(FLOW_BUILD)/sova_lane \
            $(if $(LANE_JSON),SOVA_DESIGN_JSON=$(abspath $(LANE_JSON)))
# The lane's final database is the routed one (variant base), or with
# LANE_FINAL_VARIANT=eco the one of its slew ECO (lane-eco), which the lane's
# final checks and views then read.
LANE_FINAL_VARIANT ?= base
LANE_FINAL_FLOW = $(LANE_FLOW) FLOW_VARIANT=$(LANE_FINAL_VARIANT)
TOP_FLOW  = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(FLOW_BUILD)/sova_top \
            SOVA_LANE_VIEWS=$(TOP_VIEWS) SOVA_LANE_CLOCK=$(LANE_CLOCK) $(if $(TOP_JSON),SOVA_DESIGN_JSON=$(abspath $(TOP_JSON)))

# ECO database where present
TOP_FINAL_VARIANT ?= $(if $(wildcard $(FLOW_BUILD)/sova_top/results/asap7/sova_top/eco/6_final.odb),eco,base)
TOP_FINAL_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT)

LANE_RESULTS  := $(FLOW_BUILD)/sova_lane/results/asap7/sova_lane/base
LANE_ECO      := $(FLOW_BUILD)/sova_lane/results/asap7/sova_lane/eco
TOP_RESULTS   := $(FLOW_BUILD)/sova_top/results/asap7/sova_top/base
LANE_ABSTRACT := $(FLOW_BUILD)/sova_lane/abstract
LANE_PLACED   := $(FLOW_BUILD)/sova_lane/abstract_place
LANE_TREE     := $(FLOW_BUILD)/sova_lane/abstract_cts
LANE_CLOCK    := $(FLOW_BUILD)/sova_lane/clock_tree_routed.txt

# The top is built on the routed lane's views and clock figures, which
# sign-off reads. The tree-stage views read the lane's clock-to-output 18%
# later, and the top was then hold-repaired short on the lane's outputs (run
# record make-signoff). Every top stage is redone when the views change,
# since they are inputs of its synthesis. CI's early checks build the top's
# netlist on the placed lane's views instead.
TOP_VIEWS ?= $(LANE_ABSTRACT)

# Inputs of each level, whose digest decides whether a build folder is kept
# (flow/scripts/flow_stamp.sh): its files, and the thread count and barred
# cells that this file passes to the flow. SOVA_STAMP=0 leaves a hand-built
# folder as it is.
SOVA_STAMP ?= 1
FLOW_STAMP  = $(if $(filter 1,$(SOVA_STAMP)),bash $(CURDIR)/flow/scripts/flow_stamp.sh,:)
FLOW_SCRIPTS := flow/common.mk flow/skew_schedule.csv $(filter-out %_eco.tcl,$(wildcard flow/scripts/*))
LANE_INPUTS = $(filter-out flow/scripts/top_%,$(FLOW_SCRIPTS)) flow/lane/config.mk constraints/sova_lane.sdc \
              $(or $(LANE_JSON),designs/sova_lane.json) \
              $(shell python3 flow/scripts/design_field.py $(or $(LANE_JSON),designs/sova_lane.json) files)
TOP_INPUTS  = $(FLOW_SCRIPTS) flow/top/config.mk constraints/sova_top.sdc \
              $(or $(TOP_JSON),design.json) \
              $(filter-out $(CURDIR)/rtl/lane/%,$(shell python3 flow/scripts/design_field.py $(or $(TOP_JSON),design.json) files)) \
              $(wildcard $(TOP_VIEWS)/sova_lane.lef $(TOP_VIEWS)/sova_lane_*.lib $(LANE_CLOCK))

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-eco lane-abstract lane-abstract-place lane-views lane-clock lane-abstract-cts \
        top-synth top-floorplan top-place top-cts top-grt top-route top-final top-fill top-eco sdc-check flow-ci floorplan-check floorplan-check-top \
        clock-check clock-check-lane clock-check-top cells-check cells-check-lane cells-check-top flat-timing $(FLAT_TIMING_RUNS) pictures

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

lane-synth:
	$(FLOW_STAMP) $(FLOW_BUILD)/sova_lane "$(LANE_CORES) $(LANE_ROUTE_CORES) $(FLOW_DONT_USE)" $(LANE_INPUTS)
	$(LANE_FLOW) synth
	ln -sf $(LANE_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/sova_lane/synth.v

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan
	$(LANE_FLOW) place
	ln -sf $(LANE_RESULTS)/3_place.odb $(FLOW_BUILD)/sova_lane/place.odb

lane-cts: lane-place
	$(LANE_FLOW) cts

lane-route: lane-cts
	$(subst NUM_CORES=$(LANE_CORES),NUM_CORES=$(LANE_ROUTE_CORES),$(LANE_FLOW)) route

lane-final: lane-route
	$(LANE_FLOW) finish
	ln -sf $(LANE_RESULTS)/6_final.odb $(FLOW_BUILD)/sova_lane/final.odb
	ln -sf $(LANE_RESULTS)/6_final.gds $(FLOW_BUILD)/sova_lane/final.gds

# Slew ECO on the routed lane, then the flow's final report and GDS under
# FLOW_VARIANT=eco. It is not part of make signoff, because its one run did
# not finish (run record lane-route). Use it with LANE_FINAL_VARIANT=eco.
lane-eco: lane-final
	rm -rf $(LANE_ECO)
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    SOVA_ECO_DIR=$(LANE_ECO)
	$(LANE_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	ln -sf $(LANE_ECO)/6_final.odb $(FLOW_BUILD)/sova_lane/final.odb
	ln -sf $(LANE_ECO)/6_final.gds $(FLOW_BUILD)/sova_lane/final.gds

# Lane views, one corner a session
lane-abstract-place: lane-place
	$(MAKE) --no-print-directory lane-views LANE_VIEW_SOURCE=3_place LANE_VIEW_DIR=$(LANE_PLACED)

lane-abstract-cts: lane-cts
	$(MAKE) --no-print-directory lane-views LANE_VIEW_SOURCE=4_cts LANE_VIEW_DIR=$(LANE_TREE)

lane-abstract: $(if $(filter eco,$(LANE_FINAL_VARIANT)),lane-eco,lane-final)
	$(MAKE) --no-print-directory lane-views LANE_VIEW_SOURCE=6_final LANE_VIEW_DIR=$(LANE_ABSTRACT) LANE_VIEW_VARIANT=$(LANE_FINAL_VARIANT)

# The routed lane's tree, measured on the flow's extraction for its figures
# file, which the top's tree reads. The build goes on when a limit is
# missed, since make signoff judges the lane's tree again on sign-off's
# extraction, but not without the file.
lane-clock: $(if $(filter eco,$(LANE_FINAL_VARIANT)),lane-eco,lane-final)
	rm -f $(LANE_CLOCK)
	-$(LANE_FINAL_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_routed \
	    SOVA_CHECK_DB=6_final.odb SOVA_SPEF=$(FLOW_BUILD)/sova_lane/results/asap7/sova_lane/$(LANE_FINAL_VARIANT)/6_final.spef \
	    SOVA_LANE_CLOCK=$(LANE_CLOCK)
	test -f $(LANE_CLOCK)

lane-views:
	mkdir -p $(LANE_VIEW_DIR)
	for corner in slow fast typical; do \
	    $(LANE_FLOW) FLOW_VARIANT=$(or $(LANE_VIEW_VARIANT),base) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$$corner SOVA_ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) \
	        SOVA_ABSTRACT_CORNER=$$corner SOVA_ABSTRACT_DIR=$(LANE_VIEW_DIR) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

top-synth:
	test -f $(TOP_VIEWS)/sova_lane_fast.lib || { echo "top-synth: no lane views in $(TOP_VIEWS)"; exit 1; }
	$(FLOW_STAMP) $(FLOW_BUILD)/sova_top "$(TOP_CORES) $(TOP_ROUTE_CORES) $(FLOW_DONT_USE)" $(TOP_INPUTS)
	$(TOP_FLOW) synth
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/sova_top/synth.v

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	ln -sf $(TOP_RESULTS)/3_place.odb $(FLOW_BUILD)/sova_top/place.odb

top-cts: top-place
	test -f $(LANE_CLOCK) || { echo "top-cts: run lane-clock first"; exit 1; }
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-grt
	$(subst NUM_CORES=$(TOP_CORES),NUM_CORES=$(TOP_ROUTE_CORES),$(TOP_FLOW)) route

top-final: top-route
	$(TOP_FLOW) finish
	ln -sf $(TOP_RESULTS)/6_final.odb $(FLOW_BUILD)/sova_top/final.odb
	ln -sf $(TOP_RESULTS)/6_final.gds $(FLOW_BUILD)/sova_top/final.gds

# The routed top as the ECO reads it, without the flow's final report and
# GDS of the unrepaired layout, which nothing after the ECO reads (8.5 of
# make-signoff-6's minutes).
top-fill: top-route
	$(TOP_FLOW) $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc

# Hold, slew and setup ECO on the routed top, then its final database,
# netlist and GDS under FLOW_VARIANT=eco. Between the extraction and the
# repair, cclk is balanced by Vt swaps within SOVA_CLOCK_ECO_MARGIN ps of the
# clock check's limits. flow/scripts/finish_eco.tcl writes what the flow's
# final report writes first (database, DEF, netlist) and leaves out its
# extraction, drop analysis and pictures (8.5 minutes on make-signoff-6's
# top), since sign-off and the own checks extract the top themselves.
#
# Every signal net is routed again from its guides (SOVA_ECO_REROUTE=all).
# With only the touched nets removed, the router swept the whole top on each
# pass and stopped on a pin without access point (run record top-eco).
TOP_ECO := $(FLOW_BUILD)/sova_top/results/asap7/sova_top/eco
SOVA_ECO_HOLD_MARGIN       ?= 8
SOVA_ECO_CLOCK_SLEW        ?= 60
SOVA_ECO_ROUTE_ITERATIONS  ?= 64
SOVA_ECO_REROUTE           ?= all
SOVA_CLOCK_ECO_MARGIN      ?= 10

top-eco: top-fill
	rm -rf $(TOP_ECO)
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco_extract SOVA_ECO_DIR=$(TOP_ECO) SOVA_ECO_STEP=extract
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco_clock SOVA_ECO_DIR=$(TOP_ECO) SOVA_CLOCK_ECO_MARGIN=$(SOVA_CLOCK_ECO_MARGIN)
	$(subst NUM_CORES=$(TOP_CORES),NUM_CORES=$(TOP_ROUTE_CORES),$(TOP_FLOW)) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco SOVA_ECO_DIR=$(TOP_ECO) SOVA_ECO_DB=$(TOP_ECO)/6_clock.odb \
	    SOVA_ECO_STEP=repair SOVA_ECO_HOLD_MARGIN=$(SOVA_ECO_HOLD_MARGIN) \
	    SOVA_ECO_CLOCK_SLEW=$(SOVA_ECO_CLOCK_SLEW) SOVA_ECO_ROUTE_ITERATIONS=$(SOVA_ECO_ROUTE_ITERATIONS) \
	    SOVA_ECO_REROUTE=$(SOVA_ECO_REROUTE)
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/finish_eco.tcl \
	    RUN_LOG_NAME_STEM=6_report
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) FLOW_VARIANT=eco do-gds
	ln -sf $(TOP_ECO)/6_final.odb $(FLOW_BUILD)/sova_top/final.odb
	ln -sf $(TOP_ECO)/6_final.gds $(FLOW_BUILD)/sova_top/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# SDC of each level and mode
sdc-check:
	status=0; \
	for mode in func shift; do \
	    $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	        RUN_LOG_NAME_STEM=sdc_$$mode SOVA_CHECK_DB=1_synth.odb SOVA_CHECK_MODE=$$mode || status=1; \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	        RUN_LOG_NAME_STEM=sdc_$$mode SOVA_CHECK_DB=1_synth.odb SOVA_CHECK_MODE=$$mode || status=1; \
	done; \
	exit $$status

# Lane gates after global placement
flow-ci:
	$(FLOW_STAMP) $(FLOW_BUILD)/sova_lane "$(LANE_CORES) $(LANE_ROUTE_CORES) $(FLOW_DONT_USE)" $(LANE_INPUTS)
	$(LANE_FLOW) 3_3_place_gp
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_check.tcl \
	    RUN_LOG_NAME_STEM=ci_check SOVA_CHECK_DB=3_3_place_gp.odb

floorplan-check:
	$(if $(filter 6_final.odb,$(LANE_CHECK_DB)),$(LANE_FINAL_FLOW),$(LANE_FLOW)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan SOVA_CHECK_DB=$(or $(LANE_CHECK_DB),3_3_place_gp.odb)

floorplan-check-top:
	$(if $(filter 6_final.odb,$(TOP_CHECK_DB)),$(TOP_FINAL_FLOW),$(TOP_FLOW)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan SOVA_CHECK_DB=$(or $(TOP_CHECK_DB),3_place.odb)

# Routed clock trees at SS
clock-check: clock-check-lane clock-check-top

clock-check-lane:
	$(LANE_FINAL_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
	    SOVA_CHECK_DB=6_final.odb SOVA_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/sova_lane/parasitics/SS.spef \
	    SOVA_LANE_CLOCK=$(FLOW_BUILD)/sova_lane/clock_tree_final.txt

clock-check-top:
	$(TOP_FINAL_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
	    SOVA_CHECK_DB=6_final.odb SOVA_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/sova_top/parasitics/SS.spef \
	    SOVA_LANE_CLOCK=$(FLOW_BUILD)/sova_lane/clock_tree_final.txt

# SLVT and hold-buffer shares
cells-check: cells-check-lane cells-check-top

cells-check-lane:
	$(LANE_FINAL_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_cells.tcl RUN_LOG_NAME_STEM=check_cells \
	    SOVA_CHECK_DB=6_final.odb

cells-check-top:
	$(TOP_FINAL_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_cells.tcl RUN_LOG_NAME_STEM=check_cells \
	    SOVA_CHECK_DB=6_final.odb

# Flat timing per mode and corner, one session each; 'make -k -j4
# flat-timing' runs the four side by side, and all of them when one fails.
FLAT_TIMING_RUNS := flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

flat-timing: $(FLAT_TIMING_RUNS)

$(FLAT_TIMING_RUNS): flat-timing-%:
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	    FLAT_TOP=$(SIGNOFF_OUT)/sova_top FLAT_LANE=$(SIGNOFF_OUT)/sova_lane \
	    sta -no_splash -exit scripts/flat_timing.tcl

# Run record layout pictures
PICTURE_STAGE ?= 6_final
pictures:
	mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_DB=$(if $(filter 6_final,$(PICTURE_STAGE)),$(FLOW_BUILD)/sova_lane/results/asap7/sova_lane/$(LANE_FINAL_VARIANT),$(LANE_RESULTS))/$(PICTURE_STAGE).odb \
	    PICTURE_UNITS=$(FLOW_BUILD)/pictures/lane_units.txt openroad -no_splash -exit $(CURDIR)/scripts/layout_units.tcl
	PICTURE_DB=$(if $(filter 6_final,$(PICTURE_STAGE)),$(FLOW_BUILD)/sova_top/results/asap7/sova_top/$(TOP_FINAL_VARIANT),$(TOP_RESULTS))/$(PICTURE_STAGE).odb \
	    PICTURE_UNITS=$(FLOW_BUILD)/pictures/top_units.txt openroad -no_splash -exit $(CURDIR)/scripts/layout_units.tcl
	UNITS=$(FLOW_BUILD)/pictures/lane_units.txt OUT=$(FLOW_BUILD)/pictures/lane.png WIDTH=900 HEIGHT=930 \
	    klayout -zz -r $(CURDIR)/scripts/layout_picture.py
	UNITS=$(FLOW_BUILD)/pictures/top_units.txt OUT=$(FLOW_BUILD)/pictures/top.png WIDTH=1400 HEIGHT=700 \
	    klayout -zz -r $(CURDIR)/scripts/layout_picture.py

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's views in VIEWS_OUT/<level>. The lane's LEF and Liberty are
# its abstract's, and the top's are written here on the lane's. No flow stage
# runs here, so every input must exist already.
VIEWS_OUT     ?= $(BUILD)/views
VIEWS_THREADS ?= 3
VIEW_ROOT      = $(abspath $(VIEWS_OUT))
VIEW_CORNERS  := SS TT FF
VIEW_WRITE     = openroad -no_splash -threads $(VIEWS_THREADS) -exit $(CURDIR)/scripts/write_views.tcl
VIEW_SETTINGS  = VIEW_LEVEL=$(1) VIEW_DIR=$(VIEW_ROOT)/$(1) VIEW_DB=$(FLOW_BUILD)/$(1)/final.odb \
                 VIEW_SDC=$(CURDIR)/constraints/$(1).sdc VIEW_LANE_DIR=$(VIEW_ROOT)/sova_lane

.PHONY: views views-lane views-top views-check

# GDS, SPEF, netlists and SDC
define level_views
	rm -rf $(VIEW_ROOT)/$(1)
	mkdir -p $(VIEW_ROOT)/$(1)
	cp -L $(FLOW_BUILD)/$(1)/final.gds $(VIEW_ROOT)/$(1)/$(1).gds
	for corner in $(VIEW_CORNERS); do \
	    cp $(SIGNOFF_OUT)/$(1)/parasitics/$$corner.spef $(VIEW_ROOT)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	$(call VIEW_SETTINGS,$(1)) VIEW_STEP=netlist $(VIEW_WRITE)
	for mode in func shift; do \
	    $(call VIEW_SETTINGS,$(1)) VIEW_STEP=sdc VIEW_MODE=$$mode $(VIEW_WRITE) || exit 1; \
	done
endef

views: views-lane views-top

# An abstract older than the final database would hand off another layout.
views-lane:
	for file in sova_lane.lef sova_lane_slow.lib sova_lane_typical.lib sova_lane_fast.lib; do \
	    test $(LANE_ABSTRACT)/$$file -nt $(FLOW_BUILD)/sova_lane/final.odb \
	        || { echo "views-lane: $(LANE_ABSTRACT)/$$file is missing or older than final.odb"; exit 1; }; \
	done
	$(call level_views,sova_lane)
	cp $(LANE_ABSTRACT)/sova_lane.lef $(VIEW_ROOT)/sova_lane/
	cp $(LANE_ABSTRACT)/sova_lane_slow.lib $(VIEW_ROOT)/sova_lane/sova_lane_SS.lib
	cp $(LANE_ABSTRACT)/sova_lane_typical.lib $(VIEW_ROOT)/sova_lane/sova_lane_TT.lib
	cp $(LANE_ABSTRACT)/sova_lane_fast.lib $(VIEW_ROOT)/sova_lane/sova_lane_FF.lib

views-top: views-lane
	$(call level_views,sova_top)
	for corner in $(VIEW_CORNERS); do \
	    $(call VIEW_SETTINGS,sova_top) VIEW_STEP=model VIEW_CORNER=$$corner $(VIEW_WRITE) || exit 1; \
	done

# Views loaded back
views-check:
	VIEWS_JOBS=$(VIEWS_THREADS) bash scripts/views_check.sh $(VIEW_ROOT)
