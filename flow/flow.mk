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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# LANE_JSON and TOP_JSON point a trial at other sources, FLOW_BUILD at
# another build folder.
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(FLOW_BUILD)/sova_lane \
            $(if $(LANE_JSON),SOVA_DESIGN_JSON=$(abspath $(LANE_JSON)))
TOP_FLOW  = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(FLOW_BUILD)/sova_top \
            $(if $(TOP_JSON),SOVA_DESIGN_JSON=$(abspath $(TOP_JSON)))

LANE_RESULTS  := $(FLOW_BUILD)/sova_lane/results/asap7/sova_lane/base
TOP_RESULTS   := $(FLOW_BUILD)/sova_top/results/asap7/sova_top/base
LANE_ABSTRACT := $(FLOW_BUILD)/sova_lane/abstract
LANE_PLACED   := $(FLOW_BUILD)/sova_lane/abstract_place

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-abstract lane-abstract-place lane-views \
        top-synth top-floorplan top-place top-cts top-route top-final sdc-check flow-ci floorplan-check floorplan-check-top

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

lane-synth:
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
	$(LANE_FLOW) route

lane-final: lane-route
	$(LANE_FLOW) finish
	ln -sf $(LANE_RESULTS)/6_final.odb $(FLOW_BUILD)/sova_lane/final.odb
	ln -sf $(LANE_RESULTS)/6_final.gds $(FLOW_BUILD)/sova_lane/final.gds

# Views of the lane, one corner a session, from the SDC without its driving
# cell. The placed lane's views serve the top's synthesis, floorplan and
# placement, which need only its outline and pins; the top's tree and
# everything after it use the routed lane's.
lane-abstract-place: lane-place
	$(MAKE) --no-print-directory lane-views LANE_VIEW_SOURCE=3_place LANE_VIEW_DIR=$(LANE_PLACED)

lane-abstract: lane-final
	$(MAKE) --no-print-directory lane-views LANE_VIEW_SOURCE=6_final LANE_VIEW_DIR=$(LANE_ABSTRACT)

lane-views:
	mkdir -p $(LANE_VIEW_DIR)
	for corner in slow fast typical; do \
	    $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$$corner SOVA_ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) \
	        SOVA_ABSTRACT_CORNER=$$corner SOVA_ABSTRACT_DIR=$(LANE_VIEW_DIR) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

top-synth:
	test -f $(LANE_PLACED)/sova_lane.lef || { echo "top-synth: run lane-abstract-place first"; exit 1; }
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_PLACED) synth
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/sova_top/synth.v

top-floorplan: top-synth
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_PLACED) floorplan

top-place: top-floorplan
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_PLACED) place
	ln -sf $(TOP_RESULTS)/3_place.odb $(FLOW_BUILD)/sova_top/place.odb

# From the tree on, the routed lane's views; its LEF is the placed one's.
top-cts:
	test -f $(LANE_ABSTRACT)/sova_lane_fast.lib || { echo "top-cts: run lane-abstract first"; exit 1; }
	cmp $(LANE_PLACED)/sova_lane.lef $(LANE_ABSTRACT)/sova_lane.lef
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) cts

top-route: top-cts
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) route

top-final: top-route
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) finish
	ln -sf $(TOP_RESULTS)/6_final.odb $(FLOW_BUILD)/sova_top/final.odb
	ln -sf $(TOP_RESULTS)/6_final.gds $(FLOW_BUILD)/sova_top/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each level's SDC in both modes on its synthesized netlist
sdc-check:
	status=0; \
	for mode in func shift; do \
	    $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	        RUN_LOG_NAME_STEM=sdc_$$mode SOVA_CHECK_DB=1_synth.odb SOVA_CHECK_MODE=$$mode || status=1; \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl \
	        RUN_LOG_NAME_STEM=sdc_$$mode SOVA_CHECK_DB=1_synth.odb SOVA_CHECK_MODE=$$mode || status=1; \
	done; \
	exit $$status

# The lane through global placement, then its database and logs are judged.
flow-ci:
	$(LANE_FLOW) 3_3_place_gp
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_check.tcl \
	    RUN_LOG_NAME_STEM=ci_check SOVA_CHECK_DB=3_3_place_gp.odb

floorplan-check:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan SOVA_CHECK_DB=$(or $(LANE_CHECK_DB),3_3_place_gp.odb)

floorplan-check-top:
	$(TOP_FLOW) SOVA_LANE_VIEWS=$(LANE_ABSTRACT) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan SOVA_CHECK_DB=$(or $(TOP_CHECK_DB),3_place.odb)
