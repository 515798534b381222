# ============================================================================
# config.mk : sova_top with four hardened lanes
# ============================================================================

SOVA_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOVA_DESIGN_JSON ?= $(SOVA_ROOT)/design.json
export SOVA_SDC_FILE := $(SOVA_ROOT)/constraints/sova_top.sdc

include $(SOVA_ROOT)/flow/common.mk

# The lane is a hard macro here: its RTL stays out, and slang takes its ports
# from the abstract's Liberty. Blackboxing the module instead leaves its
# parameters on the cell, which the Liberty view does not have.
export VERILOG_FILES := $(filter-out $(SOVA_ROOT)/rtl/lane/%,$(VERILOG_FILES))

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The lane's views come from its placed database (make lane-abstract).
SOVA_LANE_VIEWS ?= $(SOVA_ROOT)/build/flow/sova_lane/abstract
SOVA_SRAM_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                $(SOVA_LANE_VIEWS)/sova_lane.lef
export ADDITIONAL_LIBS       = $(SOVA_SRAM_LIBS) $(SOVA_LANE_VIEWS)/sova_lane_slow.lib
export SOVA_SLOW_MACRO_LIBS  = $(SOVA_SRAM_LIBS) $(SOVA_LANE_VIEWS)/sova_lane_slow.lib
export SOVA_FAST_MACRO_LIBS  = $(SOVA_SRAM_LIBS) $(SOVA_LANE_VIEWS)/sova_lane_fast.lib

# The fakeregfile has no layout. The lane's layout is its final GDS.
export GDS_ALLOW_EMPTY := fake.*
SOVA_LANE_GDS          ?= $(SOVA_ROOT)/build/flow/sova_lane/final.gds
export ADDITIONAL_GDS   = $(SOVA_LANE_GDS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   := $(SOVA_FLOW_DIR)/scripts/top_floorplan.tcl
export FOOTPRINT_TCL       := $(SOVA_FLOW_DIR)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL  := $(SOVA_FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL := $(SOVA_FLOW_DIR)/scripts/top_macros.tcl
export PDN_TCL             := $(SOVA_FLOW_DIR)/scripts/top_pdn.tcl

# The lane interfaces' cclk and hclk registers are set in the core before
# global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL := $(SOVA_FLOW_DIR)/scripts/top_fence.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains are stitched as in the lane, then every scan link longer than
# SOVA_SCAN_SPAN um gets buffers along a path through a channel, since no
# top buffer can stand on a lane (top-route-4 and make-signoff-1 missed the
# data slew limit on links of lane 0's chains).
export POST_GLOBAL_PLACE_TCL := $(SOVA_FLOW_DIR)/scripts/top_scan.tcl
export SOVA_SCAN_SPAN        := 60

# Other nets with loads across a lane get the same buffers once placement is
# legal, before the flow's own post-placement step.
export POST_DETAIL_PLACE_TCL := $(SOVA_FLOW_DIR)/scripts/top_post_place.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER := M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder's own balancing against the lane's insertion delay built
# chains of twenty buffers on every lclkN branch and the lane pin alike, so it
# is left out, and lane_clock.tcl balances the lane's registers after the
# tree (the lane's reference arrival comes from its clock-tree measurement).
export CTS_ARGS := -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                   -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# North sinks of each lclkN behind a buffer chain up the nearest channel, and
# early leaf nets delayed toward each clock's mean (runs/top-cts.rst,
# top-cts-4).
export SOVA_LANE_CROSSING  := 1
export SOVA_BALANCE_LEAVES := 1

# Clock gates whose registers spread along a lane's north edge are cloned so
# that no gated leaf spans more than 40 um (top-signoff-1: a 147 um leaf
# broke the clock slew limit). Every gate is then sized up from synthesis's
# ICGx1 (top-route-3: 76 ps in the gate, 52 ps in the buffer after it).
export SOVA_GATE_SPAN := 40
export SOVA_GATE_CELL := ICGx4_ASAP7_75t_L

# After the tree: buffers with an edge slower than 40 ps at SS are sized up;
# leaves are balanced to within 10 ps of their target (with 15, cclk's skew
# was 81.3 ps at the tree stage of make-signoff-2's first top), which for the lane
# clocks is the latest leaf; the lane's pin is delayed to the top's
# registers as long as its latest register stays within 550 ps of the pin
# (the specification's 560 less 10). cclk's tree starts at a BUFx16f beside
# its pin (runs/top-cts.rst, top-cts-7 to top-cts-10).
export SOVA_CLOCK_DRIVER_SLEW := 40
export SOVA_BALANCE_WINDOW    := 10
export SOVA_BALANCE_TO_LATEST := lclk0 lclk1 lclk2 lclk3
export SOVA_LANE_LATEST       := 550
export SOVA_CLOCK_ROOT_PORTS  := cclk
export SOVA_CLOCK_ROOT_CELL   := BUFx16f_ASAP7_75t_L

# Clock wires are estimated as M7 before routing: M5's figures put the
# routed arrivals 32 to 64 ps early, the north side most (top-cts-11).
export SOVA_CLOCK_WIRE_LAYER  := M7

# Each SRAM clock pin of cclk gets a buffer of its own after the offsets, so
# that its 25 fF no longer slows the bank's gated subtree (top-cts-11: cclk
# insertion 364.1 to 345.8 ps, skew 81.3 to 76.6 ps, bank 1 leaf 67.8 to
# 19.1 ps at TT, at the tree stage).
export SOVA_TREE_TCL := $(SOVA_FLOW_DIR)/scripts/top_tree.tcl

# A clone of the gate on a bank's SRAM clock pin is an SLVT ICGx4, and
# cclk's gates are lifted up the tree until their latest sink is within
# 20 ps of the free registers' mean, a BUFx4 taking back a level that
# overshoots by more than 30 ps (runs/top-cts.rst, top-cts-12).
export SOVA_SRAM_GATE_CELL := ICGx4_ASAP7_75t_SL
export SOVA_LIFT_CLOCKS    := cclk
export SOVA_LIFT_MARGIN    := 20
export SOVA_LIFT_FLOOR     := 30

# top-signoff-1 read hold 2 ps short on seven SRAM write-enable pins after
# repair to 6 ps, and data slew up to 0.53 ns on nets that global-route
# estimates had within the limit: the top repairs with wider margins.
export HOLD_SLACK_MARGIN := 15

# Every port that meets logic gets a buffer after the tree, and buffers that
# slew repair adds stay through timing repair, which is followed by a last
# slew repair. Input hold is repaired against the port budgets as sign-off
# reads them; what global-route wires hide is the ECO's (top-eco), on
# extracted wires. The flow's former 30 ps tightening of every early input
# delay set 14 to 15% of the top's hold-buffer area (runs/hold-buffers.rst).

# Early derate of the lane's view in the flow, 0.03 below the SDC's 0.95,
# since the view's output delays read up to 6.5 ps later than flat timing at
# FF (constraints/sova_top.sdc).
export SOVA_LANE_EARLY_DERATE := 0.92
export SOVA_PORT_BUFFERS     := 1
export SKIP_BUFFER_REMOVAL   := 1
export POST_GLOBAL_ROUTE_TCL := $(SOVA_FLOW_DIR)/scripts/top_post_grt.tcl
export SLEW_MARGIN       := 20
