# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

# Synchronizer flops keep SI on their D net and stay out of every chain.

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]

# Firm registers set free
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_synchronizer {inst} {
    return [string match *_sync/* [$inst getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------------------

# A chain of flops in one strip runs north in the strip's west half and back
# south in its east half, row band by row band, so both ends lie at the
# south edge where the scan pins are.
set band [expr {4 * [plan_get SOVA_Y_GRID]}]

proc order_strip {flops band} {
    if {[llength $flops] == 0} {
        return {}
    }
    set xs {}
    foreach inst $flops {
        lappend xs [lindex [center $inst] 0]
    }
    set xs [lsort -real $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {int(floor($y / $band))}]
        if {$x < $middle} {
            set key [expr {$row * 2.0e6 + ($row % 2 ? -$x : $x)}]
        } else {
            set key [expr {1.0e12 - $row * 2.0e6 + ($row % 2 ? $x : -$x)}]
        }
        lappend keyed [list $key $inst]
    }
    set ordered {}
    foreach pair [lsort -real -index 0 $keyed] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# Equal strips, west to east
proc cut_strips {flops count} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [center $inst] 0] $inst]
    }
    set sorted {}
    foreach pair [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set strips {}
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend strips [lrange $sorted $first $last]
    }
    return $strips
}

# ----------------------------------------------------------------------------
# Planned clock offsets
# ----------------------------------------------------------------------------

# A shift from a flop to one clocked later is a hold risk, so each strip is
# walked from its latest scheduled group to its earliest, and every step
# within a group stays among neighbours.
package require csv
set schedule {}
set handle [open $::env(SOVA_SKEW_SCHEDULE)]
set header [csv::split [gets $handle]]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set record {}
    foreach key $header value [csv::split $line] {
        dict set record $key $value
    }
    if {[dict get $record level] eq [$block getName]} {
        lappend schedule [list [dict get $record planned_ps] [dict get $record pins]]
    }
}
close $handle

proc planned_offset {inst schedule} {
    set name "[$inst getName]/CLK"
    foreach entry $schedule {
        lassign $entry planned patterns
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                return $planned
            }
        }
    }
    return 0
}

proc order_by_offset {flops band schedule} {
    set classes {}
    foreach inst $flops {
        dict lappend classes [planned_offset $inst $schedule] $inst
    }
    set ordered {}
    foreach offset [lsort -real -decreasing [dict keys $classes]] {
        lappend ordered {*}[order_strip [dict get $classes $offset] $band]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "scan port $name missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[regsub -all {[^A-Za-z0-9]} $name _]"]
        $bterm connect $net
    }
    return $net
}

# An output port tied low in the RTL is moved from its tie net to the net
# that ends the chain; a tie left driving nothing is removed.
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        $bterm disconnect
        set left {}
        foreach iterm [$old getITerms] {
            lappend left $iterm
        }
        if {[llength $left] == 1 && [llength [$old getBTerms]] == 0} {
            set tie [[lindex $left 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

proc qn_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_qn_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"]
        $iterm connect $net
    }
    return $net
}

# Chain links, last net returned
proc link_chain {block source flops} {
    set net $source
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [qn_net $block $inst]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set domains {}
set left_out 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    if {[is_synchronizer $inst]} {
        incr left_out
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 912 "no clock port found for [$inst getName]"
    }
    dict lappend domains $root $inst
}

set lengths {}
if {[$block getName] eq "sova_lane"} {
    # Four chains on lclk
    set strips [cut_strips [dict get $domains lclk] 4]
    for {set k 0} {$k < 4} {incr k} {
        set flops [order_by_offset [lindex $strips $k] $band $schedule]
        set end [link_chain $block [port_net $block "scan_in\[$k\]"] $flops]
        drive_port $block "scan_out\[$k\]" $end
        lappend lengths "lclk/$k [llength $flops]"
    }
} else {
    # Top registers lead lane chains
    for {set n 0} {$n < 4} {incr n} {
        set flops [expr {[dict exists $domains lclk$n] ? [dict get $domains lclk$n] : {}}]
        set strips [cut_strips $flops 4]
        set lane [$block findInst u_lane$n]
        for {set k 0} {$k < 4} {incr k} {
            set bit [expr {4 * $n + $k}]
            set source [port_net $block "scan_lane_in\[$bit\]"]
            set lane_in [$lane findITerm "scan_in\[$k\]"]
            $lane_in disconnect
            set ordered [order_by_offset [lindex $strips $k] $band $schedule]
            set end [link_chain $block $source $ordered]
            $lane_in connect $end
            lappend lengths "lclk$n/$k [llength $ordered]"
        }
    }

    # Four chains on cclk
    set strips [cut_strips [dict get $domains cclk] 4]
    for {set k 0} {$k < 4} {incr k} {
        set flops [order_by_offset [lindex $strips $k] $band $schedule]
        set end [link_chain $block [port_net $block "scan_core_in\[$k\]"] $flops]
        drive_port $block "scan_core_out\[$k\]" $end
        lappend lengths "cclk/$k [llength $flops]"
    }

    # One chain on hclk
    set flops [order_by_offset [dict get $domains hclk] $band $schedule]
    set end [link_chain $block [port_net $block scan_host_in] $flops]
    drive_port $block scan_host_out $end
    lappend lengths "hclk/0 [llength $flops]"
}

foreach root [dict keys $domains] {
    if {$root ni {lclk lclk0 lclk1 lclk2 lclk3 cclk hclk}} {
        utl::error FLW 913 "scan flops on unexpected clock root $root"
    }
}

utl::info FLW 914 "Scan chains (clock/chain flops): [join $lengths {, }]; $left_out synchronizer flops left out."

source $::env(SOVA_FLOW_DIR)/scripts/post_place.tcl
