# ============================================================================
# top_tree.tcl : cclk's SRAM clock pins on buffers of their own
# ============================================================================

# Each SRAM clock pin loads 25 fF, and clock_offsets.tcl joins it to a net
# of the tree after its drivers were sized. On top-cts-11 each bank's rclk,
# moved up below its gate, gave the buffer there a 61 to 66 ps edge at SS,
# and bank 1's wclk, 18 um north of its forwarding registers, gave them up
# to 75.8 ps (72.4 ps at TT once routed, top-route-4): the latest sinks of
# cclk. Each pin now gets a buffer beside it, fed from the net above its
# driver, so that it keeps its depth in the tree and the net it shared keeps
# the load it was sized for.
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# cclk's nets, from its pin through buffers and clock gates
set tree {}
set pending [list [[$block findBTerm cclk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend tree $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* $master] && $pin eq "A"} {
            set out [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set out [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$out ne "NULL"} {
            lappend pending $out
        }
    }
}

# SRAM clock pins and their drivers
set macro_pins {}
set drivers {}
foreach net $tree {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
            lappend macro_pins [list $iterm $net]
        }
    }
    dict set drivers [$net getName] $driver
}

# Buffer beside each pin
set count 0
set emptied {}
foreach entry $macro_pins {
    lassign $entry iterm net
    set driver [dict get $drivers [$net getName]]
    set feed $net
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set feed [[$driver findITerm A] getNet]
        lappend emptied $driver
    }

    set tag "sram_clock_[incr count]"
    set buffer [odb::dbInst_create $block $pin_buffer $tag]
    set leaf [odb::dbNet_create $block "${tag}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    $iterm disconnect
    $iterm connect $leaf

    # just outside the macro edge nearest the pin
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set width [$pin_buffer getWidth]
    set height [$pin_buffer getHeight]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $width}]; set y [expr {$y - $height / 2}] }
        1 { set x [$box xMax]; set y [expr {$y - $height / 2}] }
        2 { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $height}] }
        3 { set x [expr {$x - $width / 2}]; set y [$box yMax] }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Drivers left without loads
set removed 0
foreach driver [lsort -unique $emptied] {
    set out [[$driver findITerm Y] getNet]
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        [$driver findITerm A] disconnect
        [$driver findITerm Y] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $out
        incr removed
    }
}

global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 960 "cclk: $count SRAM clock pins behind a [$pin_buffer getName] of their own, $removed drivers left without loads removed."
