# ============================================================================
# pre_cts.tcl : clock net edits before the tree is built
# ============================================================================

# Each SRAM clock pin is taken off its net until the register tree is
# built, because the tree builder would give the macros a tree of their own,
# far from the registers that drive their inputs.
source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]
set ::sova_sram_clocks {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fake* $master]} {
        continue
    }
    foreach name {clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::sova_sram_clocks [list [$inst getName] $name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 921 "[llength $::sova_sram_clocks] SRAM clock pins held off the tree."

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# Large gates are cloned, one clone per cluster of nearby registers, so
# every gated subtree stays one level deep. Otherwise a gate with a thousand
# registers ends up several levels later than the row gates.
set cluster_size 24

# A gate whose registers span more than SOVA_GATE_SPAN um is cloned too,
# and no cluster spans more. At the top, a gate along a lane's north edge
# clocked a leaf 147 um long, past the clock slew limit (run record
# top-signoff).
set max_span [expr {[info exists ::env(SOVA_GATE_SPAN)] && $::env(SOVA_GATE_SPAN) ne "" ?
                    round($::env(SOVA_GATE_SPAN) * [$block getDbUnitsPerMicron]) : 0}]

set cloned 0
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    set spread [expr {$max_span > 0 && [llength $sinks] > 1 && [pins_span $sinks] > $max_span}]
    if {[llength $sinks] <= 2 * $cluster_size && !$spread} {
        continue
    }
    set clusters [split_pins $sinks $cluster_size [expr {$spread ? $max_span : 0}]]
    set number 0
    foreach cluster [lrange $clusters 1 end] {
        incr number
        set name "[$gate getName]_clone$number"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $net
            lassign [iterm_point $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
    # Original gate on first cluster
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $clusters 0] {
        lassign [iterm_point $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength [lindex $clusters 0]]
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr cloned
}
if {$clones > 0} {
    global_connect
    detailed_placement
}
utl::info FLW 928 "$cloned clock gates cloned into $clones more, at most $cluster_size registers each."

# Every gate and clone gets SOVA_GATE_CELL where it is set, because
# synthesis's ICGx1 took 76 ps into a 9.6 fF leaf at the top, and its slow
# edge cost the next buffer another 52 ps (run record top-route).
if {[info exists ::env(SOVA_GATE_CELL)] && $::env(SOVA_GATE_CELL) ne ""} {
    set gate_master [[ord::get_db] findMaster $::env(SOVA_GATE_CELL)]
    if {$gate_master eq "NULL"} {
        utl::error FLW 944 "gate cell $::env(SOVA_GATE_CELL) is not in the library"
    }
    set swapped 0
    foreach gate [$block getInsts] {
        if {[string match ICG* [[$gate getMaster] getName]] && [$gate getMaster] ne $gate_master} {
            $gate swapMaster $gate_master
            incr swapped
        }
    }
    detailed_placement
    utl::info FLW 943 "$swapped clock gates now $::env(SOVA_GATE_CELL)."
}

# ----------------------------------------------------------------------------
# Lane crossings
# ----------------------------------------------------------------------------

# North sinks of each lane clock go behind a buffer chain straight up the
# nearest channel (SOVA_LANE_CROSSING), so the tree builder builds one tree
# south of the lane and one north. Left to it, leaf clusters mixed both
# sides, and global routing took their nets about 300 um round the lane.
# clock_balance.tcl evens out the two sides after.
if {[$block findInst u_lane0] ne "NULL" && [info exists ::env(SOVA_LANE_CROSSING)] && $::env(SOVA_LANE_CROSSING)} {
    set units [$block getDbUnitsPerMicron]
    set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set lane_boxes {}
    for {set n 0} {$n < 4} {incr n} {
        lappend lane_boxes [[$block findInst u_lane$n] getBBox]
    }
    # Channel centres in x
    set channels {}
    for {set n 0} {$n < 3} {incr n} {
        lappend channels [expr {([[lindex $lane_boxes $n] xMax] + [[lindex $lane_boxes [expr {$n + 1}]] xMin]) / 2}]
    }
    set die [$block getDieArea]
    for {set n 0} {$n < 4} {incr n} {
        set box [lindex $lane_boxes $n]
        set port_net [[$block findBTerm lclk$n] getNet]
        set north {}
        set sum_x 0
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "u_lane$n"} {
                continue
            }
            lassign [iterm_point $iterm] x y
            if {$y > [$box yMax]} {
                lappend north $iterm
                incr sum_x $x
            }
        }
        if {[llength $north] == 0} {
            continue
        }
        set centre [expr {$sum_x / [llength $north]}]
        set best ""
        foreach x $channels {
            if {$x < [$box xMin] - 20 * $units || $x > [$box xMax] + 20 * $units} {
                continue
            }
            if {$best eq "" || abs($x - $centre) < abs($best - $centre)} {
                set best $x
            }
        }
        # South, middle and north buffers
        set points [list [list $best [expr {[$box yMin] / 2}]] \
                         [list $best [expr {([$box yMin] + [$box yMax]) / 2}]] \
                         [list $best [expr {[$box yMax] + 3 * $units}]]]
        set feed $port_net
        set stage 0
        foreach point $points {
            set buffer [odb::dbInst_create $block $chain_master "lane_cross_${n}_$stage"]
            set net [odb::dbNet_create $block "lane_cross_${n}_net_$stage"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $buffer setLocation [lindex $point 0] [lindex $point 1]
            $buffer setPlacementStatus PLACED
            set feed $net
            incr stage
        }
        foreach iterm $north {
            $iterm disconnect
            $iterm connect $feed
        }
        utl::info FLW 929 [format "lclk%d: %d north sinks behind a chain of %d buffers at x %.1f um." \
            $n [llength $north] $stage [expr {double($best) / $units}]]
    }
    global_connect
    detailed_placement
}

# ----------------------------------------------------------------------------
# Root buffers at clock pins
# ----------------------------------------------------------------------------

# Each port in SOVA_CLOCK_ROOT_PORTS gets a SOVA_CLOCK_ROOT_CELL buffer
# beside its pin, and the tree is built behind it. cclk's pin alone drove
# 26 fF of wire, and its slow edge cost the first buffer another 52 ps (run
# record top-cts).
if {[info exists ::env(SOVA_CLOCK_ROOT_PORTS)] && $::env(SOVA_CLOCK_ROOT_PORTS) ne ""} {
    set root_master [[ord::get_db] findMaster $::env(SOVA_CLOCK_ROOT_CELL)]
    set core [$block getCoreArea]
    foreach port $::env(SOVA_CLOCK_ROOT_PORTS) {
        set bterm [$block findBTerm $port]
        set port_net [$bterm getNet]
        set loads {}
        foreach iterm [$port_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        set buffer [odb::dbInst_create $block $root_master "clock_root_$port"]
        set net [odb::dbNet_create $block "clock_root_${port}_net"]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        # Nearest core point to the pin
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 945 "$port: root buffer $::env(SOVA_CLOCK_ROOT_CELL) beside its pin for [llength $loads] loads."
    }
    global_connect
    detailed_placement
}
