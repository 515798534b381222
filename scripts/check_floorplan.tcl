# ============================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# Passes print "ok", as the run records quote them
proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {box dx dy} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# Side of the die that a port's pin touches
proc pin_side {bterm die} {
    lassign $die dx0 dy0 dx1 dy1
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        return none
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    if {abs($y0 - $dy0) < 1e-3} { return south }
    if {abs($y1 - $dy1) < 1e-3} { return north }
    if {abs($x0 - $dx0) < 1e-3} { return west }
    if {abs($x1 - $dx1) < 1e-3} { return east }
    return inside
}

# The net a buffer tree starts from
proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Scan flops whose SI a net reaches through buffers and inverters, and the
# ports or lane pins it reaches, as {flops ends}
proc chain_successors {net} {
    set flops {}
    set ends {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend ends "[$inst getName]/$pin"
            } elseif {[string match SDFH* $master] && $pin eq "SI" && ![string match *_sync/* [$inst getName]]} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return [list $flops $ends]
}

# Clock port that a clock pin's net comes from, through gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Die edge that a macro's signal pins face, after its orientation
proc facing {inst} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set west 0
    set east 0
    set south 0
    set north 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$mterm getBBox]
        if {[$box xMin] == 0} { incr west }
        if {[$box xMax] == $width} { incr east }
        if {[$box yMin] == 0} { incr south }
        if {[$box yMax] == $height} { incr north }
    }
    set edges {}
    foreach {edge count} [list west $west east $east south $south north $north] {
        if {$count > 0} {
            lappend edges $edge
        }
    }
    set turn [dict get {
        R0 {west west east east south south north north}
        MY {west east east west south south north north}
        MX {west west east east south north north south}
        R180 {west east east west south north north south}
    } [$inst getOrient]]
    return [lmap edge $edges {dict get $turn $edge}]
}

if {[catch {

    # ------------------------------------------------------------------------
    # Database and settings
    # ------------------------------------------------------------------------

    set level  [setting DESIGN_NAME]
    set stem   [setting SOVA_CHECK_DB]
    set db_file $::env(RESULTS_DIR)/$stem
    if {![file exists $db_file]} {
        error "database $db_file is missing"
    }
    read_db $db_file
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    puts "Checking $level in $db_file"

    switch -- $level {
        sova_lane {
            set target_util [setting SOVA_LANE_UTILIZATION]
            set top_layer   M6
        }
        sova_top {
            set target_util [setting SOVA_TOP_UTILIZATION]
            set top_layer   M7
        }
        default {
            error "unknown level $level"
        }
    }
    set tolerance   [setting SOVA_UTILIZATION_TOLERANCE]
    set growth      [setting SOVA_UTILIZATION_GROWTH]
    set halo_x      [setting MACRO_ROWS_HALO_X]
    set halo_y      [setting MACRO_ROWS_HALO_Y]
    set max_channel 12.0
    set die  [box_um [$block getDieArea]]
    set core [box_um [$block getCoreArea]]

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------

    # Taps, port buffers and repair add to the floorplan's figure, hence the
    # allowance above the target. Filler and decap cells of a finished
    # layout are not counted.
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign $core cx0 cy0 cx1 cy1
    set util [expr {100.0 * $used / (($cx1 - $cx0) * ($cy1 - $cy0))}]
    set low  [expr {$target_util - $tolerance}]
    set high [expr {$target_util + $tolerance + $growth}]
    if {$util < $low || $util > $high} {
        fail [format "utilization %.2f%% outside %.1f to %.1f%%" $util $low $high]
    } else {
        pass [format "utilization %.2f%% within %.1f to %.1f%%" $util $low $high]
    }

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
        fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer"
    } else {
        pass "MAX_ROUTING_LAYER $top_layer"
    }
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set grid_top 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    set grid_top [expr {max($grid_top, [$layer getRoutingLevel])}]
                }
            }
        }
    }
    if {$grid_top != $top_level} {
        fail "power grid tops out at routing level $grid_top, not $top_layer"
    } else {
        pass "power grid reaches $top_layer and stops there"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
                }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Pin sides
    # ------------------------------------------------------------------------

    if {$level eq "sova_lane"} {
        set sides {
            south {lclk rst_n smp_data* smp_valid scan_en scan_in* scan_out*}
            north {llr_* tap_* cfg_*}
        }
    } else {
        set sides {
            south {smp* lclk* lrst* scan_lane_* scan_en}
            north {llr* fec_*}
            east  {cclk crst_n hclk hrst_n ahb_* scan_core_* scan_host_*}
        }
    }
    set wrong 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set expected ""
        dict for {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name] && $expected eq ""} {
                    set expected $side
                }
            }
        }
        set actual [pin_side $bterm $die]
        if {$expected eq ""} {
            fail "port $name has no side in the floorplan"
            incr wrong
        } elseif {$actual ne $expected} {
            fail "port $name on $actual, expected $expected"
            incr wrong
        }
    }
    if {$wrong == 0} {
        pass "every signal port on its side"
    }

    # ------------------------------------------------------------------------
    # Macros: placement, halos, orientation
    # ------------------------------------------------------------------------

    set macros {}
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            if {[[$inst getMaster] getName] eq "sova_lane"} {
                lappend lanes $inst
            }
        }
    }
    if {$level eq "sova_lane" && [llength $macros] != 0} {
        fail "the lane holds [llength $macros] macros, expected none"
    }
    if {$level eq "sova_top"} {
        set expected_macros {sova_lane 4 fakeram_256x64 4 fakeregfile_128x64 8}
        set counts {}
        foreach inst $macros {
            dict incr counts [[$inst getMaster] getName]
        }
        dict for {master count} $expected_macros {
            if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
                fail "expected $count $master, found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]"
            }
        }
    }

    set before [llength $failures]
    foreach inst $macros {
        set name [$inst getName]
        set box  [box_um [$inst getBBox]]
        if {![$inst isFixed]} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        lassign $box x0 y0 x1 y1
        if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
            fail "macro $name lies outside the core"
        }
        foreach other $macros {
            if {$other ne $inst && [overlap $box [box_um [$other getBBox]]]} {
                fail "macro $name overlaps [$other getName]"
            }
        }

        # Halo: no rows and no cells
        set keepout [grow $box $halo_x $halo_y]
        foreach row [$block getRows] {
            if {[overlap $keepout [box_um [$row getBBox]]]} {
                fail "row [$row getName] enters the halo of $name"
                break
            }
        }
        set intruders 0
        foreach cell [$block getInsts] {
            if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlap $keepout [box_um [$cell getBBox]]]} {
                incr intruders
            }
        }
        if {$intruders > 0} {
            fail "$intruders cells inside the halo of $name"
        }

        # Pins face logic: a lane faces the band and the strip, an SRAM a
        # gap of rows free of other macros and inside the core.
        set edges [facing $inst]
        if {[[$inst getMaster] getName] eq "sova_lane"} {
            if {[lsort $edges] ne {north south}} {
                fail "lane $name faces $edges, expected north and south"
            }
            continue
        }
        # place_macro moves an SRAM by less than 0.5 um onto its pin tracks.
        set gap [expr {[setting SOVA_SRAM_GAP] - 0.5}]
        if {$edges ne {west} && $edges ne {east}} {
            fail "SRAM $name has pins on $edges, expected one side edge"
            continue
        }
        if {$edges eq {west}} {
            set front [list [expr {$x0 - $gap}] $y0 $x0 $y1]
        } else {
            set front [list $x1 $y0 [expr {$x1 + $gap}] $y1]
        }
        lassign $front fx0 fy0 fx1 fy1
        set blocked [expr {$fx0 < $cx0 - 1e-6 || $fx1 > $cx1 + 1e-6}]
        foreach other $macros {
            if {$other ne $inst && [overlap $front [box_um [$other getBBox]]]} {
                set blocked 1
            }
        }
        if {$blocked} {
            fail "SRAM $name faces $edges into a macro or the core edge"
        }
    }
    if {[llength $macros] > 0 && [llength $failures] == $before} {
        pass "[llength $macros] macros placed, halos clear, pins facing logic"
    }

    # ------------------------------------------------------------------------
    # Lane row and channels
    # ------------------------------------------------------------------------

    if {$level eq "sova_top"} {
        set ordered [lsort -real -index 1 [lmap inst $lanes {list $inst [lindex [box_um [$inst getBBox]] 0]}]]
        set previous ""
        set index 0
        foreach entry $ordered {
            set inst [lindex $entry 0]
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set band [expr {$y0 - [lindex $die 1]}]
            if {$band > $max_channel} {
                fail [format "lane %s stands %.2f um above the south edge" [$inst getName] $band]
            }
            if {$previous ne ""} {
                set channel [expr {$x0 - [lindex $previous 2]}]
                if {$channel > $max_channel || $channel <= 0} {
                    fail [format "channel of %.2f um west of %s" $channel [$inst getName]]
                }
                if {abs($y0 - [lindex $previous 1]) > 1e-6} {
                    fail "lane [$inst getName] is out of the row"
                }
            }
            # Lane N's pins lie within its own span
            set patterns [list smp${index}_* lclk$index lrst${index}_n llr${index}_*]
            for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
                lappend patterns "scan_lane_in\\\[$bit\\\]" "scan_lane_out\\\[$bit\\\]"
            }
            foreach bterm [$block getBTerms] {
                foreach pattern $patterns {
                    if {[string match $pattern [$bterm getName]]} {
                        lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
                        if {$px0 < $x0 - 1e-6 || $px1 > $x1 + 1e-6} {
                            fail "port [$bterm getName] is outside lane $index"
                        }
                    }
                }
            }
            set previous [list $x0 $y0 $x1 $y1]
            incr index
        }
        if {$index != 4} {
            fail "expected four lanes in the row, found $index"
        } else {
            pass "four lanes in a row, channels and band within $max_channel um, pins aligned"
        }
        set aspect [expr {([lindex $die 2] - [lindex $die 0]) / ([lindex $die 3] - [lindex $die 1])}]
        set target_aspect [setting SOVA_TOP_ASPECT]
        if {abs($aspect / $target_aspect - 1) > 0.1} {
            fail [format "die aspect %.2f, expected %.2f within 10%%" $aspect $target_aspect]
        } else {
            pass [format "die aspect %.2f" $aspect]
        }
    }

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    if {$level eq "sova_lane"} {
        set scan_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                        scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    } else {
        set scan_ports {scan_en scan_host_in scan_host_out}
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend scan_ports "scan_lane_in\[$bit\]" "scan_lane_out\[$bit\]"
        }
        for {set bit 0} {$bit < 4} {incr bit} {
            lappend scan_ports "scan_core_in\[$bit\]" "scan_core_out\[$bit\]"
        }
    }
    set missing {}
    foreach port $scan_ports {
        if {[$block findBTerm $port] eq "NULL"} {
            lappend missing $port
        }
    }
    if {[llength $missing] > 0} {
        fail "scan ports missing: $missing"
    } else {
        pass "[llength $scan_ports] scan ports present"
    }

    set scan_net [[$block findBTerm scan_en] getNet]
    set plain 0
    set scan 0
    set loose 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
            incr plain
        }
        if {[string match SDFH* $master] || [string match ICG* $master]} {
            if {[string match SDFH* $master]} {
                incr scan
            }
            if {[tree_root [[$inst findITerm SE] getNet]] ne $scan_net} {
                incr loose
            }
        }
    }
    if {$plain > 0} {
        fail "$plain flops without scan"
    }
    if {$loose > 0} {
        fail "$loose scan flops or clock gates with SE off scan_en"
    }
    if {$scan == 0} {
        fail "no scan flops"
    }
    if {$plain == 0 && $loose == 0 && $scan > 0} {
        pass "$scan scan flops, every SE on scan_en"
    }


    # ------------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------------

    # Each chain is traced from its scan-in port through SI and QN, across
    # buffers and inverters, to its scan-out port. A chain holds one clock
    # and no synchronizer, and every other scan flop is on a chain.
    if {$level eq "sova_lane"} {
        set chains {}
        for {set k 0} {$k < 4} {incr k} {
            lappend chains [list "scan_in\[$k\]" "scan_out\[$k\]" lclk]
        }
    } else {
        set chains [list [list scan_host_in scan_host_out hclk]]
        for {set k 0} {$k < 4} {incr k} {
            lappend chains [list "scan_core_in\[$k\]" "scan_core_out\[$k\]" cclk]
        }
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend chains [list "scan_lane_in\[$bit\]" "u_lane[expr {$bit / 4}]/scan_in\[[expr {$bit % 4}]\]" lclk[expr {$bit / 4}]]
        }
    }
    set on_chain {}
    set chain_failures 0
    foreach chain $chains {
        lassign $chain from to clock
        set net [[$block findBTerm $from] getNet]
        set length 0
        set reached ""
        set mixed {}
        while {$net ne "NULL" && $length <= 100000} {
            set next [chain_successors $net]
            set ends [lsearch -all -inline -exact [lindex $next 1] $to]
            if {[llength $ends] > 0} {
                set reached $to
                break
            }
            set flops [lindex $next 0]
            if {[llength $flops] != 1} {
                break
            }
            set flop [lindex $flops 0]
            if {[dict exists $on_chain [$flop getName]]} {
                break
            }
            dict set on_chain [$flop getName] 1
            set root [clock_port [[$flop findITerm CLK] getNet]]
            if {$root ne $clock} {
                lappend mixed [$flop getName]
            }
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$reached eq ""} {
            fail "chain $from broken after $length flops"
            incr chain_failures
        } elseif {[llength $mixed] > 0} {
            fail "chain $from holds [llength $mixed] flops off $clock, first [lindex $mixed 0]"
            incr chain_failures
        } elseif {$length == 0} {
            fail "chain $from is empty"
            incr chain_failures
        } else {
            pass "chain $from to $to: $length flops on $clock"
        }
    }
    set off_chain 0
    set synchronizers_on 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        if {[string match *_sync/* $name]} {
            if {[dict exists $on_chain $name]} {
                incr synchronizers_on
            }
        } elseif {![dict exists $on_chain $name]} {
            incr off_chain
        }
    }
    if {$off_chain > 0} {
        fail "$off_chain scan flops on no chain"
    }
    if {$synchronizers_on > 0} {
        fail "$synchronizers_on synchronizer flops on a chain"
    }
    if {$off_chain == 0 && $synchronizers_on == 0 && $chain_failures == 0} {
        pass "[dict size $on_chain] flops on [llength $chains] chains, synchronizers off every chain"
    }

} message]} {
    fail "check could not run: $message"
}

verdict check_floorplan
