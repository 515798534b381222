# ============================================================================
# top_post_place.tcl : nets across lanes buffered, then post_place
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set block [ord::get_db_block]
source $::env(SOVA_FLOW_DIR)/scripts/top_lanes.tcl
set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set chain_step  [expr {round(80.0 * $units)}]
set group_span  [expr {round(100.0 * $units)}]

# ----------------------------------------------------------------------------
# Nets that pass a lane
# ----------------------------------------------------------------------------

# No top buffer can stand on a lane, so a net with loads on the far side of
# a lane runs round it, and placement's repair left such stretches
# unbuffered (run record make-signoff). After legalization such a net's
# repair buffers are taken out, and each far group of loads gets a chain of
# BUFx12 every 80 um along a clear path. One chain for all the far loads
# together cost lane 0's reset 300 ps on its way to the host.
proc is_repair_buffer {inst} {
    return [expr {[regexp {^place[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# Loads through repair buffers
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repair_buffer $inst]} {
            set loads [concat $loads [tree_loads [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc remove_tree {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repair_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            remove_tree $output
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

proc is_across {from iterm lanes} {
    lassign $from x1 y1
    lassign [box_centre [$iterm getBBox]] x2 y2
    return [expr {[path_hits [list $from [list $x2 $y1] [list $x2 $y2]] $lanes] > 0
                  && [path_hits [list $from [list $x1 $y2] [list $x2 $y2]] $lanes] > 0}]
}

set crossing_nets 0
set added 0
# By name, since taking a repair tree out removes nets further on the list
set names {}
foreach net [$block getNets] {
    lappend names [$net getName]
}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(scan|lane)_hop_net_} $name]} {
        continue
    }
    set skip 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"
            || ([$iterm isOutputSignal] && ([is_repair_buffer $inst] || [string match TIE* [[$inst getMaster] getName]]))} {
            set skip 1
            break
        }
    }
    set from [driver_point $net]
    if {$skip || $from eq ""} {
        continue
    }
    set loads [tree_loads $net]
    set across {}
    foreach iterm $loads {
        if {[is_across $from $iterm $lanes]} {
            lappend across $iterm
        }
    }
    if {[llength $across] == 0} {
        continue
    }

    # Far groups behind chains
    remove_tree $net
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach group [split_pins $loads 1000000 $group_span] {
        set xs 0
        set ys 0
        set far 0
        foreach iterm $group {
            lassign [box_centre [$iterm getBBox]] x y
            incr xs $x
            incr ys $y
            if {[is_across $from $iterm $lanes]} {
                set far 1
            }
        }
        # The chain ends at the load nearest the group's centre, which may
        # itself lie on a lane.
        set cx [expr {$xs / [llength $group]}]
        set cy [expr {$ys / [llength $group]}]
        set to ""
        foreach iterm $group {
            lassign [box_centre [$iterm getBBox]] x y
            set gap [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$to eq "" || $gap < $nearest} {
                set nearest $gap
                set to [list $x $y]
            }
        }
        if {!$far && abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) <= $chain_step} {
            continue
        }
        set path [clear_path $from $to $lanes $srams $channels]
        if {$path eq ""} {
            utl::warn FLW 917 "No path clear of the lanes for net [$net getName]."
            continue
        }
        lassign [buffer_path $block $chain_master $path $chain_step lane_hop] first feed stages
        [$first findITerm A] connect $net
        incr added $stages
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    incr crossing_nets
}

detailed_placement
utl::info FLW 918 "Nets with loads across a lane: $crossing_nets, $added buffers."

source $::env(SOVA_FLOW_DIR)/scripts/post_place.tcl
