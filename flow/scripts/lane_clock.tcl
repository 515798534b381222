# ============================================================================
# lane_clock.tcl : top's lclkN registers balanced to the lane's own tree
# ============================================================================

# Paths between a lane and the top's registers of that lane must see one
# clock, so the earlier side is delayed behind a buffer chain. The lane's
# figure comes from its own clock-tree measurement.
set block [ord::get_db_block]
set db    [ord::get_db]

set handle [open $::env(SOVA_LANE_CLOCK)]
set lane_figures [read $handle]
close $handle
set lane_mean [dict get $lane_figures reference]

set chain_cell [$db findMaster BUFx4_ASAP7_75t_L]

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match u_lane?/* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc remove_dead_buffers {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
                [$inst findITerm A] disconnect
                if {$out ne "NULL"} {
                    [$inst findITerm Y] disconnect
                    odb::dbNet_destroy $out
                }
                odb::dbInst_destroy $inst
                set removed 1
            }
        }
    }
}

set_propagated_clock [all_clocks]
for {set n 0} {$n < 4} {incr n} {
    set port_net [[$block findBTerm lclk$n] getNet]
    set lane_pin [[$block findInst u_lane$n] findITerm lclk]
    $lane_pin disconnect
    $lane_pin connect $port_net
    remove_dead_buffers $block

    # Loads behind the chain
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal] && $iterm ne $lane_pin} {
            lappend loads $iterm
        }
    }
    # Chain in the south band
    set units [$block getDbUnitsPerMicron]
    set pin_box [[$block findBTerm lclk$n] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + 2 * $units}]
    set y [expr {[$pin_box yMax] + 3 * $units}]

    estimate_parasitics -placement
    set registers [register_clock_pins lclk$n]
    set target [expr {[get_property [get_pins u_lane$n/lclk] arrival_max_rise] + $lane_mean}]
    set stages 0
    set feed $port_net
    set head ""
    while {[mean_arrival $registers] < $target - 10.0 && $stages < 40} {
        set buffer [odb::dbInst_create $block $chain_cell "lane_clock_${n}_$stages"]
        set net [odb::dbNet_create $block "lane_clock_${n}_net_$stages"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$x + $stages * $units}] $y
        $buffer setPlacementStatus PLACED
        set feed $net
        incr stages
        estimate_parasitics -placement
    }
    utl::info FLW 932 [format "lclk%d: lane pin %.1f ps, registers %.1f ps behind %d buffers, target %.1f ps." \
        $n [get_property [get_pins u_lane$n/lclk] arrival_max_rise] [mean_arrival $registers] $stages $target]

    # Where the top's registers are the later, the lane's pin is delayed
    # instead, and the stage count that leaves the two means closest is kept.
    # Each stage also lightens the port net, which brings the top's registers
    # a little earlier.
    set lane_stages 0
    set lane_feed $port_net
    set gap [expr {[mean_arrival $registers] - [get_property [get_pins u_lane$n/lclk] arrival_max_rise] - $lane_mean}]
    set chain {}
    # The lane's latest register must stay within SOVA_LANE_LATEST ps of the
    # top's pin, the insertion limit less a margin.
    set lane_insertion [dict get $lane_figures insertion]
    set latest [expr {[info exists ::env(SOVA_LANE_LATEST)] ? $::env(SOVA_LANE_LATEST) : 1e9}]
    while {$gap > 10.0 && $lane_stages < 40} {
        set buffer [odb::dbInst_create $block $chain_cell "lane_pin_clock_${n}_$lane_stages"]
        set net [odb::dbNet_create $block "lane_pin_clock_${n}_net_$lane_stages"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $lane_feed
        [$buffer findITerm Y] connect $net
        $lane_pin disconnect
        $lane_pin connect $net
        $buffer setLocation [expr {$x - (2 + $lane_stages) * $units}] $y
        $buffer setPlacementStatus PLACED
        lappend chain $buffer $net $lane_feed
        set lane_feed $net
        incr lane_stages
        estimate_parasitics -placement
        set before $gap
        set gap [expr {[mean_arrival $registers] - [get_property [get_pins u_lane$n/lclk] arrival_max_rise] - $lane_mean}]
        set too_late [expr {[get_property [get_pins u_lane$n/lclk] arrival_max_rise] + $lane_insertion > $latest}]
        if {abs($gap) > abs($before) || $too_late} {
            # Last stage undone
            lassign [lrange $chain end-2 end] buffer net feed
            $lane_pin disconnect
            $lane_pin connect $feed
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr lane_stages -1
            estimate_parasitics -placement
            set gap $before
            break
        }
    }
    if {$lane_stages > 0} {
        utl::info FLW 934 [format "lclk%d: lane pin delayed to %.1f ps behind %d buffers, lane mean %.1f ps against the top's %.1f ps." \
            $n [get_property [get_pins u_lane$n/lclk] arrival_max_rise] $lane_stages \
            [expr {[get_property [get_pins u_lane$n/lclk] arrival_max_rise] + $lane_mean}] [mean_arrival $registers]]
    }
}
global_connect
detailed_placement
