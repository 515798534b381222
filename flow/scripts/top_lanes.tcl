# ============================================================================
# top_lanes.tcl : lanes, channels and paths clear of them
# ============================================================================

set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

# ----------------------------------------------------------------------------
# Lanes, SRAMs and channels
# ----------------------------------------------------------------------------

# Lanes are shrunk by a micron so that paths to their own pins stay clear.
# A lane that meets the core's edge leaves only the die margin beside it,
# where no buffer can stand, so it is drawn out past the die's edge.
set lanes  {}
set srams  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] ne "sova_lane"} {
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    set west [expr {[$box xMin] <= [$core xMin] ? [$die xMin] - $units : [$box xMin] + $units}]
    set east [expr {[$box xMax] >= [$core xMax] ? [$die xMax] + $units : [$box xMax] - $units}]
    lappend lanes [list $west [expr {[$box yMin] + $units}] $east [expr {[$box yMax] - $units}]]
}

set channels {}
set west_to_east [lsort -integer -index 0 $lanes]
foreach west [lrange $west_to_east 0 end-1] east [lrange $west_to_east 1 end] {
    lappend channels [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [box_centre [$bterm getBBox]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [box_centre [$iterm getBBox]]
        }
    }
    return ""
}

proc path_length {path} {
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

# Path segments hitting boxes
proc path_hits {path boxes} {
    set count 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        foreach box $boxes {
            lassign $box west south east north
            if {max($x1, $x2) > $west && min($x1, $x2) < $east && max($y1, $y2) > $south && min($y1, $y2) < $north} {
                incr count
            }
        }
    }
    return $count
}

# Shortest clear path
proc clear_path {from to lanes srams channels} {
    lassign $from x1 y1
    lassign $to x2 y2
    set candidates [list [list $from [list $x2 $y1] $to] [list $from [list $x1 $y2] $to]]
    foreach x $channels {
        lappend candidates [list $from [list $x $y1] [list $x $y2] $to]
    }
    set scored {}
    foreach path $candidates {
        if {[path_hits $path $lanes] == 0} {
            lappend scored [list $path [path_hits $path $srams] [path_length $path]]
        }
    }
    if {[llength $scored] == 0} {
        return ""
    }
    return [lindex [lsort -integer -index 1 [lsort -integer -index 2 $scored]] 0 0]
}

proc point_along {path distance} {
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $length && $length > 0} {
            set share [expr {double($distance) / $length}]
            return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $path end]
}


# Buffers at most STEP apart along a path, the first at its start. Returns
# the first buffer, the last output net and the count. Names are PREFIX_N
# and PREFIX_net_N.
proc buffer_path {block master path step prefix} {
    upvar #0 ::sova_hop_count count
    if {![info exists count]} {
        set count 0
    }
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set length [path_length $path]
    set stages [expr {max(1, int(ceil(double($length) / $step)))}]
    set feed ""
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [point_along $path [expr {$stage * $length / $stages}]] x y
        set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        while {[$block findInst "${prefix}_$count"] ne "NULL"} {
            incr count
        }
        set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
        set output [odb::dbNet_create $block "${prefix}_net_$count"]
        if {$feed ne ""} {
            [$buffer findITerm A] connect $feed
        }
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        set feed $output
        incr count
    }
    return [list [lindex $chain 0] $feed $stages]
}
