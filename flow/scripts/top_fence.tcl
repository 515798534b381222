# ============================================================================
# top_fence.tcl : interface cclk and hclk registers in the core
# ============================================================================

# The lane interfaces' cclk and hclk registers are set in a block at the
# west end of the core and held firm through global placement, because
# beside their lanes they spread the cclk tree over the die, past its
# insertion limit. A region stopped the timing-driven placer (RSZ-2008) and
# left the legalizer unable to fill the SRAM gaps (DPL-0017).
source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

set lanes_top 0.0
foreach name [lane_insts $block] {
    set lanes_top [expr {max($lanes_top, [um [[[$block findInst $name] getBBox] yMax]])}]
}
set x0 [expr {[sram_west $block] - [plan_get SOVA_CORE_WEST]}]
set y0 [expr {$lanes_top + [plan_get SOVA_CHANNEL]}]

set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match u_lane_if* [$inst getName]] || ![$master isSequential]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] in {cclk hclk}} {
        lappend members $inst
    }
}

# Each tap FIFO's read multiplexer joins its reader, because beside the
# storage the read ran about 800 um in one cclk cycle (run record
# make-signoff). The long wires are then the storage outputs, which cross
# from lclkN under the crossing bound and settle before the synchronized
# write pointer lets the reader use them.
proc read_cone {iterm cone} {
    upvar $cone cells
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $cells [$inst getName]]} {
            continue
        }
        dict set cells [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                read_cone $input cells
            }
        }
    }
}

set readers {}
foreach inst $members {
    if {[string match *u_tap_fifo/rd_data* [$inst getName]]} {
        read_cone [$inst findITerm D] readers
    }
}
if {[dict size $readers] == 0 || [dict size $readers] > 400 * [llength [lane_insts $block]]} {
    utl::error FLW 936 "tap FIFO read cones: [dict size $readers] cells"
}

# Block rows of 20 cells
set units [$block getDbUnitsPerMicron]
set index 0
foreach inst [concat [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] \
                     [dict values $readers]] {
    set x [expr {round(($x0 + ($index % 20) * 24 * 0.054) * $units)}]
    set y [expr {round(($y0 + ($index / 20) * 2 * 0.27) * $units)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
}
utl::info FLW 937 [format "%d lane-interface registers on cclk and hclk and %d read cells set firm from %.1f %.1f um." \
    [llength $members] [dict size $readers] $x0 $y0]

# Each lane's tap FIFO write side, channel lane side and reset delay are
# set in a band along its north edge, because they followed the core east
# and lane 0's tree then spanned the die. The sample and LLR registers find
# their ports unaided.
foreach lane [lane_insts $block] {
    set n [string index $lane end]
    set box [[$block findInst $lane] getBBox]
    set x0 [expr {[um [$box xMin]] + 2.0}]
    set y0 [expr {[um [$box yMax]] + 1.08}]
    set across [expr {int(([um [$box xMax]] - [um [$box xMin]] - 4.0) / (24 * 0.054))}]
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match u_lane_if$n/* $name] || ![[$inst getMaster] isSequential]} {
            continue
        }
        if {[string match */llr_* $name] || [string match */lane_smp_* $name] || [string match *_sync/* $name]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] eq "lclk$n"} {
            lappend members $inst
        }
    }
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
        set x [expr {round(($x0 + ($index % $across) * 24 * 0.054) * $units)}]
        set y [expr {round(($y0 + ($index / $across) * 2 * 0.27) * $units)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    utl::info FLW 938 [format "%d lane %s interface registers set firm along its north edge." [llength $members] $n]
}
