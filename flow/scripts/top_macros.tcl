# ============================================================================
# top_macros.tcl : lanes along the south edge, SRAMs in the east
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]
set lanes [lane_insts $block]
if {[llength $lanes] != 4} {
    utl::error FLW 921 "Expected four lanes, found [llength $lanes]."
}

# Lane 0 at the west. The outline already sits on the lane's track grid.
set lane_w [um [[[$block findInst [lindex $lanes 0]] getMaster] getWidth]]
foreach name $lanes n {0 1 2 3} {
    place_macro -macro_name $name -location [lane_origin $n $lane_w] -orientation R0 -exact
}

# SRAMs on M4 pin tracks
foreach slot [sram_slots $block] {
    lassign $slot name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
