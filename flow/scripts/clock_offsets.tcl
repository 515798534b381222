# ============================================================================
# clock_offsets.tcl : SRAM clocks and scheduled offsets on the built tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each pin joins the leaf net of the nearest register with the same clock
# source, a gate's clones counting as the gate. Nearness alone hung the
# delay lines' SRAMs behind a register-enable gate, and the routed top
# failed its gate-level benches (run record top-signoff).
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return "net:[$net getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set enable [[$driver findITerm ENA] getNet]
            set upper [[$driver findITerm CLK] getNet]
            return "gate:[expr {$enable eq "NULL" ? "" : [$enable getName]}]:[clock_source $upper]"
        }
        if {![string match BUF* $master]} {
            return "net:[$net getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 930 "clock source of [$net getName]: more than 64 buffers"
}

if {[info exists ::sova_sram_clocks]} {
    set sources {}
    foreach entry $::sova_sram_clocks {
        lassign $entry inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        set prefix [file dirname [file dirname $inst_name]]
        set old_net [$block findNet $net_name]
        if {$old_net eq "NULL"} {
            utl::error FLW 931 "the old clock net $net_name of $inst_name/$pin_name is gone"
        }
        set wanted [clock_source $old_net]
        lassign [inst_center $inst] x y
        set best ""
        set best_distance 1e18
        foreach other [$block getInsts] {
            if {![[$other getMaster] isSequential] || [[$other getMaster] isBlock]} {
                continue
            }
            if {[string first "$prefix/" [$other getName]] != 0} {
                continue
            }
            set clock [$other findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
                continue
            }
            lassign [inst_center $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance >= $best_distance} {
                continue
            }
            set leaf [[$clock getNet] getName]
            if {![dict exists $sources $leaf]} {
                dict set sources $leaf [clock_source [$clock getNet]]
            }
            if {[dict get $sources $leaf] ne $wanted} {
                continue
            }
            set best_distance $distance
            set best [$clock getNet]
        }
        if {$best eq ""} {
            utl::warn FLW 922 "no register of $prefix shares the clock of $inst_name/$pin_name; it stays on $net_name"
            set best $old_net
        }
        [$inst findITerm $pin_name] connect $best
    }
    utl::info FLW 923 "[llength $::sova_sram_clocks] SRAM clock pins joined to leaf nets of their own clocks."
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------

if {[info exists ::env(SOVA_BALANCE_LEAVES)] && $::env(SOVA_BALANCE_LEAVES)} {
    source $::env(SOVA_FLOW_DIR)/scripts/clock_balance.tcl
}

# ----------------------------------------------------------------------------
# Lane clocks
# ----------------------------------------------------------------------------

if {[$block findInst u_lane0] ne "NULL"} {
    source $::env(SOVA_FLOW_DIR)/scripts/lane_clock.tcl
}

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------

# Late groups get a delay buffer on each leaf net they share. Early groups
# move one level up the tree, but never past a clock gate.
package require csv
set handle [open $::env(SOVA_SKEW_SCHEDULE)]
set header [csv::split [gets $handle]]
set rows {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set row [csv::split $line]
    if {[llength $row] != [llength $header]} {
        utl::error FLW 924 "skew schedule: unparsed row '$line'"
    }
    set record {}
    foreach key $header value $row {
        dict set record $key $value
    }
    if {[dict get $record level] eq [$block getName]} {
        lappend rows $record
    }
}
close $handle

proc literal_glob {pattern} {
    return [string map {[ \\[ ] \\]} $pattern]
}

set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set names {clk rclk wclk}
    } elseif {[$master isSequential]} {
        set names {CLK}
    } else {
        continue
    }
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend sinks $iterm
        }
    }
}

set delay_cell [$db findMaster BUFx2_ASAP7_75t_L]
set count 0
foreach record $rows {
    set group [dict get $record group]
    set planned [dict get $record planned_ps]
    set members {}
    foreach iterm $sinks {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach pattern [dict get $record pins] {
            if {[string match [literal_glob $pattern] $name]} {
                lappend members $iterm
                break
            }
        }
    }
    if {[llength $members] == 0} {
        utl::error FLW 925 "skew schedule: group $group matches no clock pin"
    }

    if {$planned > 0} {
        set by_net {}
        foreach iterm $members {
            dict lappend by_net [[$iterm getNet] getName] $iterm
        }
        dict for {net_name pins} $by_net {
            set net [$block findNet $net_name]
            set sum_x 0
            set sum_y 0
            foreach iterm $pins {
                lassign [inst_center [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set buffer [odb::dbInst_create $block $delay_cell "offset_${group}_$count"]
            set delayed [odb::dbNet_create $block "offset_${group}_net_$count"]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $delayed
            }
            $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
        utl::info FLW 926 "Offset group $group: [llength $members] pins late behind [dict size $by_net] buffers."
    } else {
        set moved 0
        set kept 0
        foreach iterm $members {
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                incr kept
                continue
            }
            set upper [[$driver findITerm A] getNet]
            $iterm disconnect
            $iterm connect $upper
            incr moved
        }
        utl::info FLW 927 "Offset group $group: $moved pins one level up the tree, $kept left where no buffer drives them."
    }
}

# Leaf buffers left without loads
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
}
global_connect
