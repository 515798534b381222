# ============================================================================
# top_pins.tcl : top pins by edge, lane pins at their lanes
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block  [ord::get_db_block]
set lane   [[ord::get_db] findMaster sova_lane]
set lane_w [um [$lane getWidth]]
set lane_h [um [$lane getHeight]]
set core   [$block getCoreArea]

# Lane pin centre
proc lane_pin_x {lane name} {
    set box [[$lane findMTerm $name] getBBox]
    return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Lanes, each pin in line with its lane pin
# ----------------------------------------------------------------------------

foreach n {0 1 2 3} {
    set west [lindex [lane_origin $n $lane_w] 0]
    set south [list lclk$n lclk lrst${n}_n rst_n smp${n}_valid smp_valid]
    for {set bit 0} {$bit < 18} {incr bit} {
        lappend south "smp${n}_data\[$bit\]" "smp_data\[$bit\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        set top_bit [expr {4 * $n + $bit}]
        lappend south "scan_lane_in\[$top_bit\]" "scan_in\[$bit\]"
        lappend south "scan_lane_out\[$top_bit\]" "scan_out\[$bit\]"
    }
    set north [list llr${n}_valid llr_valid]
    for {set bit 0} {$bit < 36} {incr bit} {
        lappend north "llr${n}_data\[$bit\]" "llr_data\[$bit\]"
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend north "llr${n}_tap\[$bit\]" "llr_tap\[$bit\]"
    }
    foreach {name lane_pin} $south {
        place_edge_pin $name M5 south [expr {$west + [lane_pin_x $lane $lane_pin]}]
    }
    foreach {name lane_pin} $north {
        place_edge_pin $name M5 north [expr {$west + [lane_pin_x $lane $lane_pin]}]
    }
}

# scan_en in the middle channel
set channel_mid [expr {[lindex [lane_origin 2 $lane_w] 0] - [plan_get SOVA_CHANNEL] / 2}]
place_edge_pin scan_en M5 south $channel_mid

# ----------------------------------------------------------------------------
# Core and host
# ----------------------------------------------------------------------------

# FEC words above the cclk core
set fec [concat [port_bits $block fec_dec*] fec_valid]
place_pin_row $fec M5 north [sram_west $block] [um [$core xMax]]

# Clocks, resets, AHB, core chains
set east {}
foreach pattern {scan_host* hrst_n hclk ahb_h* ahb_irq cclk crst_n scan_core*} {
    lappend east {*}[port_bits $block $pattern]
}
set strip_south [expr {[plan_get SOVA_SOUTH_BAND] + $lane_h + [plan_get SOVA_CHANNEL]}]
place_pin_row $east M4 east $strip_south [um [$core yMax]]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 922 "Top pins not placed: [join [lrange $unplaced 0 9] { }]"
}
