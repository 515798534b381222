# ============================================================================
# post_cts.tcl : port budgets from the built tree, then repair
# ============================================================================

# The SDC counts port budgets from the mean clock arrival, which exists only
# now. SDC_FILE is unset at this stage, hence SOVA_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
