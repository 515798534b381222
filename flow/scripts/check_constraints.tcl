# ============================================================================
# check_constraints.tcl : level SDC in one mode on its netlist
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SOVA_FLOW_DIR)/scripts/sdc_check.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(SOVA_CHECK_MODE)
read_db $::env(RESULTS_DIR)/$::env(SOVA_CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)

set misses [sdc_misses $::env(SOVA_SDC_FILE) $mode]

# Every bound must time a path in func, the main mode
foreach miss [crossing_misses] {
    if {$mode eq "func" || [string match "crossing*" $miss]} {
        lappend misses $miss
    } else {
        puts "note  $mode: $miss"
    }
}
foreach miss $misses {
    puts "FAIL  $mode: $miss"
}
if {[llength $misses] > 0} {
    puts "sdc-check: [llength $misses] misses in [file tail $::env(SOVA_SDC_FILE)], $mode"
    exit 1
}
foreach clock [all_clocks] {
    puts [format "clock %-6s %8.1f ps" [get_name $clock] [get_property $clock period]]
}
puts "sdc-check: [file tail $::env(SOVA_SDC_FILE)] clean in $mode"
exit 0
