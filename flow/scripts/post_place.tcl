# ============================================================================
# post_place.tcl : supplies of new cells, then timing per clock
# ============================================================================

# Placement's repair buffers join no supply until a later step, so the
# connection rules kept in the database are applied now.
global_connect

source $::env(SOVA_FLOW_DIR)/scripts/report_clocks.tcl
