# ============================================================================
# config.mk : sova_lane partition
# ============================================================================

SOVA_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOVA_DESIGN_JSON ?= $(SOVA_ROOT)/designs/sova_lane.json
export SOVA_SDC_FILE := $(SOVA_ROOT)/constraints/sova_lane.sdc

include $(SOVA_ROOT)/flow/common.mk

# The lane has no SRAM. Its reorder and input buffers are flop arrays, the
# largest 5,184 bits.
export SYNTH_MEMORY_MAX_BITS := 16384

# Sign-off also times the lane's typical view, while the flow uses slow and
# fast only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline sized for scan flops
export PRE_FLOORPLAN_TCL  := $(SOVA_FLOW_DIR)/scripts/lane_floorplan.tcl
export FOOTPRINT_TCL      := $(SOVA_FLOW_DIR)/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL := $(SOVA_FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL            := $(SOVA_FLOW_DIR)/scripts/lane_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan enable before repair
export PRE_RESIZE_TCL := $(SOVA_FLOW_DIR)/scripts/lane_scan_enable.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The top's grid and signals pass over the lane on M7.
export MAX_ROUTING_LAYER := M6

# Capacity per layer at global routing, against 0.25 stock. These values
# take about a quarter of the guided demand off M2 and a fifth off M3 onto
# M5 and M6, without overflow and with 0.7% more guide length (trial
# lane-grt-1, run record lane-route); the lane's detailed routing spends
# most of its time on M2 and M3.
export PRE_GLOBAL_ROUTE_TCL  := $(SOVA_FLOW_DIR)/scripts/route_layers.tcl
export SOVA_LAYER_ADJUSTMENT := M2 0.7 M3 0.6 M4 0.45 M5 0.1 M6 0.1

# Repair aims under the slew limit, since routed nets came out longer than
# global routing had them (run record lane-signoff).
export SLEW_MARGIN := 20
