# ============================================================================
# top_scan.tcl : top scan chains, long links buffered clear of lanes
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/scan_stitch.tcl

# Every scan link longer than SOVA_SCAN_SPAN gets buffers along a path that
# keeps off the lanes, because each lane chain passes its lane twice, and
# those links ran unbuffered past the slew limit (run records top-route and
# make-signoff).
source $::env(SOVA_FLOW_DIR)/scripts/top_lanes.tcl
set limit  [expr {round([plan_get SOVA_SCAN_SPAN] * $units)}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------

set sinks {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_synchronizer $inst]} {
        lappend sinks [$inst findITerm SI]
    } elseif {[[$inst getMaster] getName] eq "sova_lane"} {
        foreach iterm [$inst getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                lappend sinks $iterm
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_* [$bterm getName]]} {
        lappend sinks $bterm
    }
}

# ----------------------------------------------------------------------------
# Buffers along each long link
# ----------------------------------------------------------------------------

# A link no longer than the limit cannot pass a lane, which is taller. The
# first buffer stands at the driver, since a flop's QN also serves its
# functional loads and is too weak for the link's wire as well.
set buffered 0
set through_channel 0
set added 0
foreach sink $sinks {
    set net [$sink getNet]
    if {$net eq "NULL"} {
        continue
    }
    set from [driver_point $net]
    if {$from eq ""} {
        continue
    }
    set to [box_centre [$sink getBBox]]
    if {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) <= $limit} {
        continue
    }
    set path [clear_path $from $to $lanes $srams $channels]
    if {$path eq ""} {
        utl::warn FLW 916 "No path clear of the lanes for scan link [$sink getName]."
        continue
    }
    lassign [buffer_path $block $buffer_master $path $limit scan_hop] first feed stages
    [$first findITerm A] connect $net
    incr added $stages
    $sink disconnect
    $sink connect $feed
    incr buffered
    if {[llength $path] > 3} {
        incr through_channel
    }
}

global_connect

utl::info FLW 915 "Scan links over [plan_get SOVA_SCAN_SPAN] um: $buffered, $through_channel of them through a channel; $added buffers."
