# ============================================================================
# lane_pins.tcl : lane pins, south and north edges
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set lo    [expr {[um [$die xMin]] + 1.0}]
set hi    [expr {[um [$die xMax]] - 1.0}]

# Samples, clock, reset and scan
set south {}
foreach pattern {scan_in* scan_en rst_n lclk smp_valid smp_data* scan_out*} {
    lappend south {*}[port_bits $block $pattern]
}
place_pin_row $south M5 south $lo $hi

# LLRs, taps and configuration
set north {}
foreach pattern {llr_data* llr_valid llr_tap* tap_data* tap_valid cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata*} {
    lappend north {*}[port_bits $block $pattern]
}
place_pin_row $north M5 north $lo $hi

set placed [llength [concat $south $north]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    utl::error FLW 905 "Lane pins: $placed of $ports ports placed."
}
