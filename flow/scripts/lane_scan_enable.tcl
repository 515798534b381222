# ============================================================================
# lane_scan_enable.tcl : scan enable buffered per unit and slice
# ============================================================================

# Each unit and slice gets a scan_en driver with leaf buffers over nearby
# pins, because repair buffered scan_en as one net, and one buffer drove 48
# pins over four slices past the slew limit (run record lane-signoff).
# Repair then buffers only the nets above the drivers.
source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set leaf_size   32
set leaf_cell   [$db findMaster BUFx4_ASAP7_75t_L]
set driver_cell [$db findMaster BUFx12_ASAP7_75t_L]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 951 "scan_en port missing or unconnected"
}

# Groups behind the port buffer
set enable [$port getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Enable sinks, placement's buffers removed
proc enable_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set sinks [concat $sinks [enable_sinks $output]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return $sinks
}

set sinks [enable_sinks $enable]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $enable
}

# Groups by slice and unit
set groups {}
foreach iterm $sinks {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[regexp {^(g_slice\[[0-9]+\])} $name -> slice]} {
        dict lappend groups $slice $iterm
    } elseif {[regexp {^([^/]+)/} $name -> unit]} {
        dict lappend groups $unit $iterm
    } else {
        dict lappend groups lane $iterm
    }
}

proc place_at_center {inst pins} {
    set xs 0
    set ys 0
    foreach iterm $pins {
        lassign [iterm_point $iterm] x y
        incr xs $x
        incr ys $y
    }
    set count [llength $pins]
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $inst setPlacementStatus PLACED
}

proc buffer_pins {block master name pins parent} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    place_at_center $inst $pins
    return $inst
}

# Group drivers and leaf buffers
set leaves 0
dict for {group pins} $groups {
    set label [string map {[ _ ] _ . _} $group]
    set driver [buffer_pins $block $driver_cell scan_en_${label} $pins $enable]
    set driven [[$driver findITerm Y] getNet]
    set index 0
    foreach cluster [split_pins $pins $leaf_size] {
        buffer_pins $block $leaf_cell scan_en_${label}_$index $cluster $driven
        incr index
        incr leaves
    }
}
global_connect
utl::info FLW 952 "scan_en: [dict size $groups] group drivers, $leaves leaf buffers of at most $leaf_size pins."
