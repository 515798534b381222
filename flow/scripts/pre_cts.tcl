# ============================================================================
# pre_cts.tcl : SRAM clock pins off the tree before it is built
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks them far
# from the registers that drive their inputs. Each SRAM clock pin is taken
# off its net here and joined to the register tree after it is built.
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

# The tree builder puts a gate's registers on a subtree of their own below
# the gate, so a gate with a thousand registers ends up several levels later
# than the row gates. Each large gate is cloned, one clone for each cluster
# of nearby registers, so that every gated subtree stays one level deep.
set cluster_size 24

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a set of pins along its longer side until each part is small.
proc split_pins {pins size} {
    if {[llength $pins] <= $size} {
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
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_pins [lrange $sorted $half end] $size]]
}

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
    if {[llength $sinks] <= 2 * $cluster_size} {
        continue
    }
    set clusters [split_pins $sinks $cluster_size]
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
    # The original keeps the first cluster and moves to its middle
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
