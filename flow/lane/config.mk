# ============================================================================
# config.mk : sova_lane partition
# ============================================================================

SOVA_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOVA_DESIGN_JSON ?= $(SOVA_ROOT)/designs/sova_lane.json
export SOVA_SDC_FILE := $(SOVA_ROOT)/constraints/sova_lane.sdc

include $(SOVA_ROOT)/flow/common.mk

# The lane has no SRAM: its reorder and input buffers are flop arrays, the
# largest 5,184 bits.
export SYNTH_MEMORY_MAX_BITS := 16384

# Sign-off also times the lane's typical view; the flow itself uses slow and
# fast only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is sized for the scan netlist before the flops are swapped.
export PRE_FLOORPLAN_TCL  := $(SOVA_FLOW_DIR)/scripts/lane_floorplan.tcl
export FOOTPRINT_TCL      := $(SOVA_FLOW_DIR)/scripts/lane_pins.tcl
export POST_FLOORPLAN_TCL := $(SOVA_FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL            := $(SOVA_FLOW_DIR)/scripts/lane_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan enable by unit and slice, ahead of placement's repair
export PRE_RESIZE_TCL := $(SOVA_FLOW_DIR)/scripts/lane_scan_enable.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The top's grid and signals pass over the lane on M7.
export MAX_ROUTING_LAYER := M6

# Capacity per layer at global routing (0.25 stock): with these, M2's guided
# demand fell from 267,302 to 162,917 and M5's rose from 22,123 to 62,247,
# without overflow, on make-signoff-1's lane tree.
export PRE_GLOBAL_ROUTE_TCL  := $(SOVA_FLOW_DIR)/scripts/route_layers.tcl
export SOVA_LAYER_ADJUSTMENT := M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15

# Repair aims under the slew limit, since routed nets came out longer than
# global routing had them: one scan-enable net reached 0.389 ns against
# 0.32 (lane-signoff-3).
export SLEW_MARGIN := 20
