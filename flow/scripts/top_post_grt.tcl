# ============================================================================
# top_post_grt.tcl : slew repair after the timing repair
# ============================================================================

# Slew is repaired once more and the placement legalized, because the
# flow's timing repair at global route removes buffers that its slew repair
# put on long nets (run record top-route).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -verbose -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
