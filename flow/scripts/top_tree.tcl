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
#
# A bank's SRAM clock pins lie behind the bank's clock gate, and there that
# buffer cost 42 ps at SS (BUFx8 into the pin's 25 fF): make-signoff-2 read
# bank 6's rclk at 323.7 ps, whose group (hist_read) is planned 30 ps early,
# and its wclk at 353.9 ps, one buffer level lower, against 271.8 to
# 344.7 ps for every register; those two set cclk's 82.0 ps of skew. A pin
# behind a gate now gets a clone of that gate of its own instead, fed as the
# gate is, beside the pin: one stage after the gate's clock input, as early
# as a gated pin can be.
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

# The clock gate above a net, through buffers, or ""
proc gate_above {net drivers} {
    while {1} {
        set driver [dict get $drivers [$net getName]]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {![dict exists $drivers [$net getName]]} {
            return ""
        }
    }
}

# Buffer or gate clone beside each pin
set count 0
set gated 0
set emptied {}
foreach entry $macro_pins {
    lassign $entry iterm net
    set driver [dict get $drivers [$net getName]]
    set gate [gate_above $net $drivers]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend emptied $driver
    }

    set tag "sram_clock_[incr count]"
    set leaf [odb::dbNet_create $block "${tag}_net"]
    $leaf setSigType CLOCK
    if {$gate ne ""} {
        set buffer [odb::dbInst_create $block [$gate getMaster] $tag]
        foreach pin {CLK ENA SE} {
            [$buffer findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$buffer findITerm GCLK] connect $leaf
        incr gated
    } else {
        set feed $net
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set feed [[$driver findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $block $pin_buffer $tag]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $leaf
    }
    $iterm disconnect
    $iterm connect $leaf

    # just outside the macro edge nearest the pin
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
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
utl::info FLW 960 "cclk: $count SRAM clock pins on a driver of their own ($gated on a clone of their clock gate, the rest on a [$pin_buffer getName]), $removed drivers left without loads removed."
