# ============================================================================
# top_post_place.tcl : nets across lanes buffered, then post_place
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]
source $::env(SOVA_FLOW_DIR)/scripts/top_lanes.tcl
set limit  [expr {round([plan_get SOVA_SCAN_SPAN] * $units)}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0

# ----------------------------------------------------------------------------
# Other nets that pass a lane
# ----------------------------------------------------------------------------

# No top buffer can stand on a lane, and a net whose loads stand on the far
# side of a lane from its driver runs round it unbuffered: each lane's reset
# runs from its synchronizer below the lane to the interface registers above
# it (0.395 ns of slew at SS against 0.32 on make-signoff-1), and scan_en
# enters between lanes 1 and 2. After legalization, the loads that no L path
# reaches clear of the lanes get a buffer chain to their centre through a
# channel, and later repair buffers the net on their side.
proc across_sinks {net from lanes} {
    set across {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign $from x1 y1
        lassign [box_centre [$iterm getBBox]] x2 y2
        if {[path_hits [list $from [list $x2 $y1] [list $x2 $y2]] $lanes] > 0
            && [path_hits [list $from [list $x1 $y2] [list $x2 $y2]] $lanes] > 0} {
            lappend across $iterm
        }
    }
    return $across
}

set crossing_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match scan_hop_net_* [$net getName]]} {
        continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
            break
        }
    }
    if {$clocked} {
        continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    set from [driver_point $net]
    if {$tied || $from eq ""} {
        continue
    }
    set across [across_sinks $net $from $lanes]
    if {[llength $across] == 0} {
        continue
    }
    set xs 0
    set ys 0
    foreach iterm $across {
        lassign [box_centre [$iterm getBBox]] x y
        incr xs $x
        incr ys $y
    }
    set to [list [expr {$xs / [llength $across]}] [expr {$ys / [llength $across]}]]
    set path [clear_path $from $to $lanes $srams $channels]
    if {$path eq ""} {
        utl::warn FLW 917 "No path clear of the lanes for net [$net getName]."
        continue
    }
    set length [path_length $path]
    set count [expr {max(1, int(ceil(double($length) / $limit)))}]
    set distances {}
    for {set stage 0} {$stage < $count} {incr stage} {
        lappend distances [expr {($stage + 1) * $length / ($count + 1)}]
    }
    lassign [buffer_path $block $buffer_master $path $distances lane_hop] first feed
    [$first findITerm A] connect $net
    incr added $count
    foreach iterm $across {
        $iterm disconnect
        $iterm connect $feed
    }
    incr crossing_nets
}

detailed_placement
utl::info FLW 918 "Nets with loads across a lane: $crossing_nets, $added buffers."

source $::env(SOVA_FLOW_DIR)/scripts/post_place.tcl
