# ============================================================================
# plan.tcl : outline, slots and pin rows shared by the floorplan
# ============================================================================

# Lengths in um. Every setting comes from flow/common.mk.

proc plan_get {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "plan: $name is not set"
    }
    return $::env($name)
}

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Scan twin, same Vt
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Cell area with scan twins
proc scan_cell_area {block} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# SRAM macro area
proc sram_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "sova_lane"} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    return $area
}

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

# Lane outline from cell area
proc lane_outline {cell_area} {
    set lane_util  [expr {[plan_get SOVA_LANE_UTILIZATION] / 100.0}]
    set top_util   [expr {[plan_get SOVA_TOP_UTILIZATION] / 100.0}]
    set aspect     [plan_get SOVA_TOP_ASPECT]
    set channel    [plan_get SOVA_CHANNEL]
    set lane_edge  [plan_get SOVA_LANE_MARGIN]
    set top_edge   [plan_get SOVA_TOP_MARGIN]
    set top_own    [plan_get SOVA_TOP_OWN_AREA]
    set lane_core  [expr {$cell_area / $lane_util}]

    set low 5.0
    set high 2000.0
    for {set step 0} {$step < 60} {incr step} {
        set width [expr {($low + $high) / 2}]
        set height [expr {$lane_core / ($width - 2 * $lane_edge) + 2 * $lane_edge}]
        set core_w [expr {4 * $width + 3 * $channel}]
        set core_h [expr {($core_w + 2 * $top_edge) / $aspect - 2 * $top_edge}]
        set excess [expr {$top_own + 4 * $width * $height - $top_util * $core_w * $core_h}]
        if {$excess > 0} {
            set low $width
        } else {
            set high $width
        }
    }
    set width  [snap $width [plan_get SOVA_X_GRID]]
    set height [snap [expr {$lane_core / ($width - 2 * $lane_edge) + 2 * $lane_edge}] [plan_get SOVA_Y_GRID]]
    return [list $width $height]
}

# Top die outline
proc top_outline {lane_w lane_h own_area} {
    set top_util [expr {[plan_get SOVA_TOP_UTILIZATION] / 100.0}]
    set channel  [plan_get SOVA_CHANNEL]
    set top_edge [plan_get SOVA_TOP_MARGIN]
    set core_w [expr {4 * $lane_w + 3 * $channel}]
    set core_h [expr {($own_area + 4 * $lane_w * $lane_h) / ($top_util * $core_w)}]
    set core_h [snap $core_h [plan_get SOVA_Y_GRID]]
    return [list [expr {$core_w + 2 * $top_edge}] [expr {$core_h + 2 * $top_edge}]]
}

# Lane origin in the top
proc lane_origin {n lane_w} {
    set x [expr {[plan_get SOVA_TOP_MARGIN] + $n * ($lane_w + [plan_get SOVA_CHANNEL])}]
    return [list $x [plan_get SOVA_SOUTH_BAND]]
}

proc set_outline {die_w die_h margin} {
    set ::env(DIE_AREA)  [list 0 0 $die_w $die_h]
    set ::env(CORE_AREA) [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
    puts [format "Outline %.3f x %.3f um, core margin %.3f um" $die_w $die_h $margin]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bus bits, lowest first
proc port_bits {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pin row along an edge
proc place_pin_row {names layer side lo hi} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {($hi - $lo) / $count}]
    set index 0
    foreach name $names {
        place_edge_pin $name $layer $side [expr {$lo + ($index + 0.5) * $pitch}]
        incr index
    }
}

# One pin on a track
proc place_edge_pin {name layer side position} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [um [$tech_layer getWidth]]
    set depth [expr {4 * $width}]
    if {$side in {south north}} {
        set track [lindex [track_grid $layer x] 0]
        set step  [lindex [track_grid $layer x] 1]
        set x [expr {$track + round(($position - $track) / $step) * $step}]
        set y [expr {$side eq "south" ? [um [$die yMin]] : [um [$die yMax]]}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $width $depth] -force_to_die_boundary
    } else {
        set track [lindex [track_grid $layer y] 0]
        set step  [lindex [track_grid $layer y] 1]
        set y [expr {$track + round(($position - $track) / $step) * $step}]
        set x [expr {$side eq "west" ? [um [$die xMin]] : [um [$die xMax]]}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $depth $width] -force_to_die_boundary
    }
}

# Track offset and pitch
proc track_grid {layer axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        set pattern [$grid getGridPatternX 0]
    } else {
        set pattern [$grid getGridPatternY 0]
    }
    lassign $pattern origin line_count step
    return [list [um $origin] [um $step]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Core utilization in percent
proc core_utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [expr {100.0 * $used / $area}]
}

# ----------------------------------------------------------------------------
# Macro slots
# ----------------------------------------------------------------------------

proc lane_insts {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sova_lane"} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# SRAM rows from the core's north-east corner, tallest first, in name order
# from west to east. Each macro faces west (R0) with a gap of logic in front
# of its pins. SOVA_SRAM_EAST stays free for the host.
proc sram_slots {block} {
    set core  [$block getCoreArea]
    set east  [expr {[um [$core xMax]] - [plan_get SOVA_SRAM_EAST]}]
    set top   [um [$core yMax]]
    set gap   [plan_get SOVA_SRAM_GAP]
    set xgrid [plan_get SOVA_X_GRID]
    set ygrid [plan_get SOVA_Y_GRID]

    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "sova_lane"} {
            dict lappend groups $master [$inst getName]
        }
    }
    set rows {}
    dict for {master names} $groups {
        lappend rows [list [um [$master getHeight]] $master [lsort -dictionary $names]]
    }

    set slots {}
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row height master names
        set width [um [$master getWidth]]
        set x [expr {$east - [llength $names] * ($width + $gap)}]
        set y [expr {floor(($top - $height) / $ygrid) * $ygrid}]
        foreach name $names {
            set left [expr {floor(($x + $gap) / $xgrid) * $xgrid}]
            lappend slots [list $name $left $y R0]
            set x [expr {$x + $width + $gap}]
        }
        set top [expr {$y - $gap}]
    }
    return $slots
}

# West edge of the SRAM rows
proc sram_west {block} {
    set west [um [[$block getCoreArea] xMax]]
    foreach slot [sram_slots $block] {
        set west [expr {min($west, [lindex $slot 1] - [plan_get SOVA_SRAM_GAP])}]
    }
    return $west
}

# ----------------------------------------------------------------------------
# Clock domain of a cell
# ----------------------------------------------------------------------------

# Clock pin back to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach name {CLK A} {
            set iterm [$driver findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
    return ""
}

# ----------------------------------------------------------------------------
# Pin clusters
# ----------------------------------------------------------------------------

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pins_span {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [iterm_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Pins halved along the longer side
proc split_pins {pins size {span 0}} {
    if {[llength $pins] <= $size && ($span == 0 || [llength $pins] < 2 || [pins_span $pins] <= $span)} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $pins {
        lassign [iterm_point $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted {}
    foreach entry [lsort -integer -index $index $keyed] {
        lappend sorted [lindex $entry 2]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [split_pins [lrange $sorted $half end] $size $span]]
}
