# ============================================================================
# lane_floorplan.tcl : lane outline sized for its scan netlist
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]

# The scan swap comes after the floorplan, so the outline is sized for scan
# flops here. Dead logic goes first, since the flow would remove it anyway.
eliminate_dead_logic
set cell_area [scan_cell_area $block]
lassign [lane_outline $cell_area] width height
puts [format "Lane cells %.1f um2 as scan flops" $cell_area]
set_outline $width $height [plan_get SOVA_LANE_MARGIN]
