# ============================================================================
# top_floorplan.tcl : top outline from the lanes and its own area
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]
set lane  [[ord::get_db] findMaster sova_lane]
if {$lane eq "NULL"} {
    utl::error FLW 920 "The lane abstract is not loaded."
}

# The lanes fix the width, and the height gives the utilization. It counts
# the scan flops that the swap brings after the floorplan.
eliminate_dead_logic
set lane_w [um [$lane getWidth]]
set lane_h [um [$lane getHeight]]
set own    [expr {[scan_cell_area $block] + [sram_area $block]}]
lassign [top_outline $lane_w $lane_h $own] die_w die_h
puts [format "Lane %.3f x %.3f um, top cells and SRAMs %.1f um2, aspect %.2f" \
    $lane_w $lane_h $own [expr {$die_w / $die_h}]]
set_outline $die_w $die_h [plan_get SOVA_TOP_MARGIN]
