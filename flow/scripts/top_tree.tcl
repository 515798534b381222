# ============================================================================
# top_tree.tcl : cclk's SRAM clock pins and gated subtrees
# ============================================================================

# Each SRAM clock pin (25 fF) gets a buffer beside it, fed from the net
# above its driver, so it keeps its depth in the tree and the shared net
# keeps the load it was sized for. Left on the shared net, the pins were the
# latest sinks of cclk. A pin behind a bank's clock gate gets a clone of
# that gate instead, since a buffer there set cclk's skew. The clones are
# SOVA_SRAM_GATE_CELL, because an ICGx4 into the pin cost 52 ps at SS (run
# record top-cts).
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set clone_master [[ord::get_db] findMaster $::env(SOVA_SRAM_GATE_CELL)]

# cclk tree nets
set tree {}
set pending [list [[$block findBTerm cclk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend tree $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* $master] && $pin eq "A"} {
            set out [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set out [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$out ne "NULL"} {
            lappend pending $out
        }
    }
}

# SRAM clock pins and their drivers
set macro_pins {}
set drivers {}
foreach net $tree {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
            lappend macro_pins [list $iterm $net]
        }
    }
    dict set drivers [$net getName] $driver
}

# Gate above a net
proc gate_above {net drivers} {
    while {1} {
        set driver [dict get $drivers [$net getName]]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {![dict exists $drivers [$net getName]]} {
            return ""
        }
    }
}

# Buffer or clone per pin
set count 0
set gated 0
set emptied {}
foreach entry $macro_pins {
    lassign $entry iterm net
    set driver [dict get $drivers [$net getName]]
    set gate [gate_above $net $drivers]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend emptied $driver
    }

    set tag "sram_clock_[incr count]"
    set leaf [odb::dbNet_create $block "${tag}_net"]
    $leaf setSigType CLOCK
    if {$gate ne ""} {
        set buffer [odb::dbInst_create $block $clone_master $tag]
        foreach pin {CLK ENA SE} {
            [$buffer findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$buffer findITerm GCLK] connect $leaf
        incr gated
    } else {
        set feed $net
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set feed [[$driver findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $block $pin_buffer $tag]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $leaf
    }
    $iterm disconnect
    $iterm connect $leaf

    # Outside the nearest macro edge
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $width}]; set y [expr {$y - $height / 2}] }
        1 { set x [$box xMax]; set y [expr {$y - $height / 2}] }
        2 { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $height}] }
        3 { set x [expr {$x - $width / 2}]; set y [$box yMax] }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Drivers left without loads
set removed 0
foreach driver [lsort -unique $emptied] {
    set out [[$driver findITerm Y] getNet]
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        [$driver findITerm A] disconnect
        [$driver findITerm Y] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $out
        incr removed
    }
}

global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 960 "cclk: $count SRAM clock pins on a driver of their own ($gated on a clone of their clock gate, the rest on a [$pin_buffer getName]), $removed drivers left without loads removed."

# ----------------------------------------------------------------------------
# Gated subtrees lifted
# ----------------------------------------------------------------------------

# The tree builder hangs each gate's subtree below a leaf net, so the
# banks' forwarding registers came last. Each round, a gate of a clock in
# SOVA_LIFT_CLOCKS whose latest sink lies more than SOVA_LIFT_MARGIN ps
# after the free registers' mean moves one level up the tree. A gate that
# then comes more than SOVA_LIFT_FLOOR ps early gets a BUFx4 pad, and of the
# three states the one nearest the window stays (run record top-cts). The
# leaf balancing has already run and only delays, so a leaf it delayed
# toward the old mean that now lies late loses its last buffer.
set lift_margin [expr {double($::env(SOVA_LIFT_MARGIN))}]
set lift_floor  [expr {double($::env(SOVA_LIFT_FLOOR))}]
set pad_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Sinks below a net
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* $master] && $pin eq "A"} {
            lappend found {*}[sinks_below [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend found {*}[sinks_below [[$inst findITerm GCLK] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Planned offset of a pin
proc planned_offset {name schedule} {
    foreach record $schedule {
        foreach pattern [dict get $record pins] {
            if {[string match [literal_glob $pattern] $name]} {
                return [dict get $record planned_ps]
            }
        }
    }
    return 0.0
}

# Arrival span below a gate
proc gate_span {gate origin schedule} {
    set times {}
    foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        lappend times [expr {[get_property $pin arrival_max_rise] - $origin - [planned_offset $name $schedule]}]
    }
    if {[llength $times] == 0} {
        return ""
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Gate distance from the window
proc lift_cost {span mean} {
    upvar lift_margin margin lift_floor floor
    lassign $span earliest latest
    return [expr {max(0.0, $latest - $mean - $margin) + max(0.0, $mean - $floor - $earliest)}]
}

foreach clock_name $::env(SOVA_LIFT_CLOCKS) {
    set clock [get_clocks $clock_name]
    set schedule {}
    foreach record $rows {
        if {[dict get $record clock] eq $clock_name} {
            lappend schedule $record
        }
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        if {[get_property [get_pins "[$inst getName]/CLK"] clocks] eq $clock} {
            lappend gates $inst
        }
    }
    set settled {}
    set once {}
    set pads 0
    for {set round 1} {$round <= 10} {incr round} {
        estimate_parasitics -placement
        set origin [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]

        # Mean of unscheduled registers
        set free {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                continue
            }
            if {[planned_offset $name $schedule] == 0.0} {
                lappend free [expr {[get_property $pin arrival_max_rise] - $origin}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]

        set lifted {}
        foreach gate $gates {
            if {[dict exists $settled [$gate getName]]} {
                continue
            }
            set span [gate_span $gate $origin $schedule]
            if {$span eq "" || [lindex $span 1] <= $mean + $lift_margin} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set net [$clock_pin getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            $clock_pin disconnect
            $clock_pin connect [[$driver findITerm A] getNet]
            lappend lifted [list $gate $net [lift_cost $span $mean]]

            # Orphaned pad of an earlier round
            if {[string match lift_pad_* [$driver getName]]} {
                [$driver findITerm A] disconnect
                [$driver findITerm Y] disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                lset lifted end 1 ""
            }
        }

        # Over-delayed leaves trimmed
        set trimmed 0
        foreach inst [$block getInsts] {
            if {![string match balance_${clock_name}_* [$inst getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            set latest -1e9
            foreach iterm [$out getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set pin [get_pins -quiet $name]
                if {$pin ne ""} {
                    set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $origin - [planned_offset $name $schedule])}]
                }
            }
            if {$latest <= $mean + $lift_margin} {
                continue
            }
            set feed [[$inst findITerm A] getNet]
            foreach iterm [$out getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $feed
                }
            }
            [$inst findITerm A] disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr trimmed
        }

        # Pads for overshooting lifts
        estimate_parasitics -placement
        set padded {}
        foreach entry $lifted {
            lassign $entry gate net before
            set span [gate_span $gate $origin $schedule]
            if {[lindex $span 0] >= $mean - $lift_floor || [dict exists $once [$gate getName]] || $net eq ""} {
                continue
            }
            dict set once [$gate getName] 1
            set clock_pin [$gate findITerm CLK]
            set upper [$clock_pin getNet]
            set tag "lift_pad_[incr pads]"
            set pad [odb::dbInst_create $block $pad_master $tag]
            set padded_net [odb::dbNet_create $block "${tag}_net"]
            $padded_net setSigType CLOCK
            [$pad findITerm A] connect $upper
            [$pad findITerm Y] connect $padded_net
            $clock_pin disconnect
            $clock_pin connect $padded_net
            set box [$gate getBBox]
            $pad setLocation [$box xMin] [$box yMin]
            $pad setPlacementStatus PLACED
            lappend padded [list $gate $net $upper $pad $padded_net $before [lift_cost $span $mean]]
        }
        estimate_parasitics -placement
        set kept 0
        foreach entry $padded {
            lassign $entry gate net upper pad padded_net before lifted_cost
            set padded_cost [lift_cost [gate_span $gate $origin $schedule] $mean]
            set best [tcl::mathfunc::min $before $lifted_cost $padded_cost]
            if {$padded_cost == $best} {
                incr kept
                continue
            }
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            [$pad findITerm A] disconnect
            [$pad findITerm Y] disconnect
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $padded_net
            if {$before == $best} {
                $clock_pin connect $net
                dict set settled [$gate getName] 1
            } else {
                $clock_pin connect $upper
            }
        }
        utl::info FLW 961 [format "%s lift round %d: free registers' mean %.1f ps, %d gates one level up, %d padded, %d balance buffers taken out." \
            $clock_name $round $mean [llength $lifted] $kept $trimmed]
        if {[llength $lifted] + $trimmed == 0} {
            break
        }
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
