# ============================================================================
# post_place.tcl : supplies of new cells, then timing per clock
# ============================================================================

# Buffers added by placement's repair join no supply until a later step; the
# grid's connection rules are kept in the database.
global_connect

source $::env(SOVA_FLOW_DIR)/scripts/report_clocks.tcl
