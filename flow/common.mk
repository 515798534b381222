# ============================================================================
# common.mk : ORFS settings shared by the lane and the top
# ============================================================================

# A level's config.mk sets SOVA_ROOT, SOVA_DESIGN_JSON and SOVA_SDC_FILE first.

export SOVA_FLOW_DIR := $(SOVA_ROOT)/flow
export PLATFORM      := asap7

SOVA_FIELD := python3 $(SOVA_FLOW_DIR)/scripts/design_field.py $(SOVA_DESIGN_JSON)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export DESIGN_NAME          := $(shell $(SOVA_FIELD) top)
export VERILOG_FILES        := $(shell $(SOVA_FIELD) files)
export VERILOG_INCLUDE_DIRS := $(shell $(SOVA_FIELD) inc)
export SYNTH_HDL_FRONTEND   := slang
export SDC_FILE             := $(SOVA_SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flops and clock buffers come from the first Vt named. The stock adder map
# and synthesis's own ABC pass both cost speed at this size. DONT_USE_CELLS
# goes on make's command line (flow.mk), since the platform assigns it with
# '='.
export SYNTH_SCRIPT            := $(SOVA_FLOW_DIR)/scripts/synth.tcl
export SYNTH_HIERARCHICAL      := 1
export SYNTH_MINIMUM_KEEP_SIZE := 0
export SYNTH_ARGS              := -noabc
export ADDER_MAP_FILE          :=
export ASAP7_USE_VT            := LVT RVT SLVT
export CORNER                  := WC
export ABC_CLOCK_PERIOD_IN_PS  := 888.6

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Every stage after synthesis repairs at both corners. Macros have one
# typical view, which serves both.
export CORNERS        := slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SOVA_SLOW_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SOVA_FAST_MACRO_LIBS)

export LAYER_PARASITICS_FILE := $(SOVA_FLOW_DIR)/scripts/set_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Lengths in um. The grids are the lcm of site and M5 pitch in x (0.054,
# 0.048) and two rows in y, so a lane placed on them keeps its tracks.
# The cclk core region reaches SOVA_CORE_WEST west of the SRAM rows.
# Channels and the south band stay under 12 um and keep 8.6 um of rows
# between halos. The gap in front of each SRAM's pins leaves 4.3 um of rows
# there, room for the hold buffers its 50 ps inputs need.
export SOVA_LANE_UTILIZATION := 54
export SOVA_TOP_UTILIZATION  := 52
export SOVA_TOP_ASPECT       := 2.5
export SOVA_X_GRID           := 0.432
export SOVA_Y_GRID           := 0.54
export SOVA_LANE_MARGIN      := 0.54
export SOVA_TOP_MARGIN       := 2.16
export SOVA_CHANNEL          := 10.8
export SOVA_SOUTH_BAND       := 10.8
export SOVA_SRAM_GAP         := 6.48
export SOVA_SRAM_EAST        := 21.6
export SOVA_CORE_WEST        := 43.2

# Top cells and SRAMs the lane outline is sized against: 16,000 cells at the
# lane's mean of 0.149 um2 with scan flops (2,380 um2), plus 4 x 702.2 and
# 8 x 280.9 um2 of SRAM (5,056 um2).
export SOVA_TOP_OWN_AREA     := 7440

# On a placed database the utilization may sit the tolerance either side of
# its target, plus the growth that taps, port buffers and repair bring.
export SOVA_UTILIZATION_TOLERANCE := 1.5
export SOVA_UTILIZATION_GROWTH    := 6.0

export MACRO_ROWS_HALO_X     := 1.08
export MACRO_ROWS_HALO_Y     := 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      := 1
export GPL_ROUTABILITY_DRIVEN := 1
export POST_GLOBAL_PLACE_TCL  := $(SOVA_FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  := $(SOVA_FLOW_DIR)/scripts/post_place.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# SRAM clock pins join the register tree after it is built, and the skew
# schedule is applied next. Port budgets follow the built tree, so the SDC
# is read again before repair. The block keeps a few ps of hold for flat
# timing.
export SOVA_SKEW_SCHEDULE     := $(SOVA_ROOT)/flow/skew_schedule.csv
export CTS_BUF_LIST           := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            := $(SOVA_FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING := 1
export POST_CTS_TCL           := $(SOVA_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      := 6

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS := 1
