# ============================================================================
# clock_balance.tcl : early clock leaf nets delayed behind buffers
# ============================================================================

# The tree builder put free leaves, the lane-port registers among them,
# about 100 ps before the gated ones, and port budgets count from the mean
# arrival. Each early leaf net gets a chain of buffers of its driver's type,
# one per 20 ps early, so the leaf keeps its drive. A single BUFx4 a round
# broke the clock slew limit (run record top-cts).

set balance_window [expr {[info exists ::env(SOVA_BALANCE_WINDOW)] ? $::env(SOVA_BALANCE_WINDOW) : 30.0}]
set balance_rounds [expr {[info exists ::env(SOVA_BALANCE_ROUNDS)] ? $::env(SOVA_BALANCE_ROUNDS) : 8}]
set balance_cell   [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc balance_leaves {clock target apply} {
    upvar balance_window window balance_cell cell
    set block [ord::get_db_block]
    # Leaf nets, lane macros aside
    set leaves {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_lane?/* $name]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict lappend leaves [[$iterm getNet] getName] [list $pin $iterm]
    }
    if {[dict size $leaves] == 0} {
        return 0
    }
    set means {}
    set total 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    dict for {net_name members} $leaves {
        set sum 0.0
        foreach member $members {
            set sum [expr {$sum + [get_property [lindex $member 0] arrival_max_rise]}]
        }
        set mean [expr {$sum / [llength $members]}]
        dict set means $net_name $mean
        set total [expr {$total + $sum}]
        incr count [llength $members]
        set earliest [expr {min($earliest, $mean)}]
        set latest [expr {max($latest, $mean)}]
    }
    set mean_all [expr {$total / $count}]
    if {$target eq ""} {
        set target $mean_all
        # Clocks named in SOVA_BALANCE_TO_LATEST are balanced to their latest
        # leaf instead, where the insertion limit leaves room for it.
        if {[info exists ::env(SOVA_BALANCE_TO_LATEST)] && $clock in $::env(SOVA_BALANCE_TO_LATEST)} {
            set target $latest
        }
    }
    set added 0
    dict for {net_name mean} $means {
        if {$mean >= $target - $window} {
            continue
        }
        if {!$apply} {
            incr added
            continue
        }
        set net [$block findNet $net_name]
        set sum_x 0
        set sum_y 0
        set iterms {}
        foreach member [dict get $leaves $net_name] {
            set iterm [lindex $member 1]
            lappend iterms $iterm
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set master $cell
        foreach driver_iterm [$net getITerms] {
            if {[$driver_iterm isOutputSignal] && [string match BUF* [[[$driver_iterm getInst] getMaster] getName]]} {
                set master [[$driver_iterm getInst] getMaster]
            }
        }
        set stages [expr {min(4, max(1, int(($target - $mean) / 20.0)))}]
        set feed $net
        for {set stage 0} {$stage < $stages} {incr stage} {
            set tag "balance_${clock}_[incr ::sova_balance_count]"
            set buffer [odb::dbInst_create $block $master $tag]
            set delayed [odb::dbNet_create $block "${tag}_net"]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $delayed
            $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
            $buffer setPlacementStatus PLACED
            set feed $delayed
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $feed
        }
        incr added
    }
    return [list $added [llength [dict keys $means]] $target \
                 [format "leaves %.1f to %.1f ps, registers' mean %.1f ps" $earliest $latest $mean_all]]
}

# ----------------------------------------------------------------------------
# Slow clock drivers
# ----------------------------------------------------------------------------

# Tree buffers with an output edge slower than SOVA_CLOCK_DRIVER_SLEW ps at
# SS are sized up before the leaves are balanced, because a BUFx8 into 30 fF
# or more cost the top's cclk banks about 40 ps (run record top-cts).
set_propagated_clock [all_clocks]
if {[info exists ::env(SOVA_CLOCK_DRIVER_SLEW)] && $::env(SOVA_CLOCK_DRIVER_SLEW) ne ""} {
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set slow {}
        foreach cell [get_cells *] {
            set inst [sta::sta_to_db_inst $cell]
            set size [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$size < 0 || $size == [llength $sizes] - 1} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
                continue
            }
            set pin [get_pins -of_objects $cell -filter "direction == output"]
            if {[get_property $pin slew_max] > $::env(SOVA_CLOCK_DRIVER_SLEW)} {
                lappend slow [list $inst [lindex $sizes [expr {$size + 1}]]]
            }
        }
        foreach entry $slow {
            lassign $entry inst larger
            $inst swapMaster [[ord::get_db] findMaster $larger]
        }
        utl::info FLW 942 "Slow clock drivers, round $round: [llength $slow] sized up."
        if {[llength $slow] == 0} {
            break
        }
    }
    detailed_placement
}

# Early leaves per clock
set ::sova_balance_count 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set target ""
    for {set round 1} {1} {incr round} {
        estimate_parasitics -placement
        set apply [expr {$round <= $balance_rounds}]
        set result [balance_leaves $name $target $apply]
        if {$result == 0} {
            break
        }
        lassign $result added leaves target figures
        if {!$apply || $added == 0} {
            utl::info FLW 941 "Clock $name after [expr {$round - 1}] rounds: $figures; $added leaf nets still early."
            break
        }
        utl::info FLW 940 [format "Clock %s round %d: %s; %d of %d leaf nets delayed toward %.1f ps." \
            $name $round $figures $added $leaves [expr {$target - $balance_window}]]
    }
}
detailed_placement
estimate_parasitics -placement
