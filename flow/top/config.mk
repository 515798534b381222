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

# Lane views (make lane-abstract)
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

# Interface registers in the core
export PRE_GLOBAL_PLACE_SKIP_IO_TCL := $(SOVA_FLOW_DIR)/scripts/top_fence.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan links longer than SOVA_SCAN_SPAN um get buffers along a path through
# a channel, since no top buffer can stand on a lane (run records top-route
# and make-signoff).
export POST_GLOBAL_PLACE_TCL := $(SOVA_FLOW_DIR)/scripts/top_scan.tcl
export SOVA_SCAN_SPAN        := 60

# Nets across lanes buffered
export POST_DETAIL_PLACE_TCL := $(SOVA_FLOW_DIR)/scripts/top_post_place.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER := M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder's balancing against the lane's insertion delay is left
# out, since it built chains of twenty buffers on every lclkN branch.
# lane_clock.tcl balances the lane's registers after the tree instead.
export CTS_ARGS := -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                   -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Lane crossings and early leaves (run record top-cts)
export SOVA_LANE_CROSSING  := 1
export SOVA_BALANCE_LEAVES := 1

# No gated leaf spans more than 40 um, because a 147 um leaf broke the
# clock slew limit (run record top-signoff). Every gate is sized up from
# synthesis's ICGx1, which was slow into its leaf (run record top-route).
export SOVA_GATE_SPAN := 40
export SOVA_GATE_CELL := ICGx4_ASAP7_75t_L

# Clock buffers slower than 40 ps at SS are sized up after the tree. Leaves
# are balanced to within 10 ps of their target, because a 15 ps window left
# cclk's skew at 81.3 ps. For the lane clocks the target is the latest leaf,
# and the lane's pin is delayed while its latest register stays within
# 550 ps of the pin, 10 ps inside the insertion limit. cclk's tree starts at
# a BUFx16f beside its pin (run record top-cts), in SLVT, since its delay
# lies in every cclk sink's insertion and no clock ECO swap reaches it.
export SOVA_CLOCK_DRIVER_SLEW := 40
export SOVA_BALANCE_WINDOW    := 10
export SOVA_BALANCE_TO_LATEST := lclk0 lclk1 lclk2 lclk3
export SOVA_LANE_LATEST       := 550
export SOVA_CLOCK_ROOT_PORTS  := cclk
export SOVA_CLOCK_ROOT_CELL   := BUFx16f_ASAP7_75t_SL

# Clock wires are estimated as M7 before routing, because M5's figures put
# the routed arrivals 32 to 64 ps early (run record top-cts).
export SOVA_CLOCK_WIRE_LAYER  := M7

# Each cclk SRAM clock pin gets a buffer after the offsets, so that its
# 25 fF no longer slows the bank's gated subtree (run record top-cts).
export SOVA_TREE_TCL := $(SOVA_FLOW_DIR)/scripts/top_tree.tcl

# Gate clones on SRAM clock pins are SLVT. cclk's gates are lifted up the
# tree until their latest sink is within 20 ps of the free registers' mean,
# and a lift that overshoots by more than 30 ps gets a BUFx4 (run record
# top-cts).
export SOVA_SRAM_GATE_CELL := ICGx4_ASAP7_75t_SL
export SOVA_LIFT_CLOCKS    := cclk
export SOVA_LIFT_MARGIN    := 20
export SOVA_LIFT_FLOOR     := 30

# The top's hold margin before routing is the ECO's 8 ps. It was 15 ps,
# since hold repaired to 6 ps on global-route estimates came out short at
# sign-off (run record top-signoff), before the ECO repaired hold on the
# extracted top; with the ECO, the wider margin only added buffers (trial
# hold-eco-1, run record hold-buffers: share 8.00% at 15 ps, 6.15% at 8 ps).
export HOLD_SLACK_MARGIN := 8

# Every port that meets logic gets a buffer after the tree. Buffers that
# slew repair adds stay through timing repair, and a last slew repair
# follows. Input hold is repaired against the port budgets as sign-off reads
# them, and the ECO repairs what global-route wires hide (run record
# top-eco). Early input delays are not tightened, because a 30 ps tightening
# set 14 to 15% of the top's hold-buffer area (run record hold-buffers).

# Early derate of the lane's view in the flow, 0.03 below the SDC's 0.95,
# since the view's output delays read up to 6.5 ps later than flat timing at
# FF (constraints/sova_top.sdc).
export SOVA_LANE_EARLY_DERATE := 0.92
export SOVA_PORT_BUFFERS     := 1
export SKIP_BUFFER_REMOVAL   := 1
export POST_GLOBAL_ROUTE_TCL := $(SOVA_FLOW_DIR)/scripts/top_post_grt.tcl
# Slew is repaired 20% under the limit, since nets within it on global-route
# estimates came out over it at sign-off (run record top-signoff).
export SLEW_MARGIN       := 20

# Capacity per layer at global routing, against 0.25 stock: the lane's set
# (run record lane-route) with 0.1 on M7. On make-signoff-6's top it took
# 57% of the guide demand off M2 and 22% off M3 onto M4 to M6, for 1.8% more
# guide length and no overflow (trial top-grt-1, run record top-route).
export PRE_GLOBAL_ROUTE_TCL  := $(SOVA_FLOW_DIR)/scripts/route_layers.tcl
export SOVA_LAYER_ADJUSTMENT := M2 0.7 M3 0.6 M4 0.45 M5 0.1 M6 0.1 M7 0.1
