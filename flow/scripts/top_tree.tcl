# ============================================================================
# top_tree.tcl : cclk's SRAM clock pins and gated subtrees
# ============================================================================

# Each SRAM clock pin loads 25 fF, and clock_offsets.tcl joins it to a net
# of the tree after its drivers were sized. On top-cts-11 each bank's rclk,
# moved up below its gate, gave the buffer there a 61 to 66 ps edge at SS,
# and bank 1's wclk, 18 um north of its forwarding registers, gave them up
# to 75.8 ps (72.4 ps at TT once routed, top-route-4): the latest sinks of
# cclk. Each pin now gets a buffer beside it, fed from the net above its
# driver, so that it keeps its depth in the tree and the net it shared keeps
# the load it was sized for.
#
# A bank's SRAM clock pins lie behind the bank's clock gate, and there that
# buffer cost 42 ps at SS (BUFx8 into the pin's 25 fF): make-signoff-2 read
# bank 6's rclk at 323.7 ps, whose group (hist_read) is planned 30 ps early,
# and its wclk at 353.9 ps, one buffer level lower, against 271.8 to
# 344.7 ps for every register; those two set cclk's 82.0 ps of skew. A pin
# behind a gate now gets a clone of that gate of its own instead, fed as the
# gate is, beside the pin: one stage after the gate's clock input, as early
# as a gated pin can be.
#
# The clone of an ICGx4 into the pin's 25 fF cost 52 ps at SS, and bank 7's
# rclk read 342.4 ps in make-signoff-3, 372.4 ps less its offset. The clones
# are now SOVA_SRAM_GATE_CELL (the SLVT ICGx4), which with the lift below
# took the latest rclk from 376.5 to 353.1 ps less offset at the tree stage
# (runs/top-cts.rst, top-cts-12).
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set clone_master [[ord::get_db] findMaster $::env(SOVA_SRAM_GATE_CELL)]

# cclk's nets, from its pin through buffers and clock gates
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

# The clock gate above a net, through buffers, or ""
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

# Buffer or gate clone beside each pin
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

    # just outside the macro edge nearest the pin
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

# The tree builder hangs each clock gate on a leaf net and builds the gate's
# own subtree below it, two buffer levels deep at the banks, so the banks'
# forwarding registers came last: 362.4 ps in make-signoff-3 against a free
# register mean near 285 ps. Each round, every gate of a clock in
# SOVA_LIFT_CLOCKS whose latest sink (arrival less planned offset) lies more
# than SOVA_LIFT_MARGIN ps after the mean of the free registers moves its
# clock input one level up the tree. A gate whose earliest sink then lies
# more than SOVA_LIFT_FLOOR ps before that mean gets a BUFx4 beside it on the
# new net, and of the three states (where it was, lifted, padded) the one
# whose sinks lie least outside that window stays. A gate is padded once at
# most, and a padded gate that comes out late again is lifted past its pad. At the tree stage this took cclk from 379.4
# to 352.9 ps of insertion and from 95.1 to 60.6 ps of skew (top-cts-12).
# The balancing of early leaves (clock_balance.tcl) has already run, and
# only delays, so it cannot take back a late gated subtree. A leaf that it
# delayed toward the mean of that time, and that now lies more than the
# margin after the free registers' mean, loses the last buffer of its chain.
set lift_margin [expr {double($::env(SOVA_LIFT_MARGIN))}]
set lift_floor  [expr {double($::env(SOVA_LIFT_FLOOR))}]
set pad_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Sinks below a net, through buffers and clock gates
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

# Planned offset of a clock pin from the skew schedule, 0 outside it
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

# Earliest and latest arrival less planned offset below a gate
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

# How far a gate's sinks lie outside the window around the mean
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

        # mean of the registers outside the schedule's groups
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

            # a pad of an earlier round left without its gate
            if {[string match lift_pad_* [$driver getName]]} {
                [$driver findITerm A] disconnect
                [$driver findITerm Y] disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                lset lifted end 1 ""
            }
        }

        # Leaves that the balancing delayed toward an earlier, later mean
        # lose the last buffer of their chain.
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

        # A lift that overshoots gets a pad; of the gate where it was, lifted
        # and padded, the one nearest the window stays.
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
