# ============================================================================
# post_cts.tcl : SRAM clocks, scheduled offsets, port budgets, then repair
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/clock_offsets.tcl

# The SDC counts port budgets from the mean clock arrival, which exists only
# now. SDC_FILE is unset at this stage, hence SOVA_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source $::env(SOVA_FLOW_DIR)/scripts/report_clocks.tcl
