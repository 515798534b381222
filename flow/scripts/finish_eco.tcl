# ============================================================================
# finish_eco.tcl : final database, DEF and netlist of an ECO variant
# ============================================================================

# The first half of the flow's final report (final_report.tcl), which the
# GDS merge and the scan flush read: every cell joined to its supplies, the
# database, the DEF without routing obstructions, and the netlist without
# physical-only cells. The report's extraction, drop analysis and pictures
# are left out, since sign-off and the own checks extract the layout
# themselves.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "finish_eco: wrote 6_final.odb, 6_final.def and 6_final.v in $::env(RESULTS_DIR)"
