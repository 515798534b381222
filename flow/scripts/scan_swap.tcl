# ============================================================================
# scan_swap.tcl : plain flops to scan flops, by odb
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/plan.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_en port missing or unconnected"
}
set scan_net [$scan_port getNet]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Each flop is rebuilt under its name, because swapMaster refuses SDFH,
# which has more pins than DFFHQN. SI shares the D net until the chains are
# stitched, so shift captures as func does and no new path appears.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        dict incr kept [$master getName]
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_net
    if {[dict get $nets D] ne "NULL"} {
        [$flop findITerm SI] connect [dict get $nets D]
    }
    if {$status ne "NONE"} {
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# SE of inferred gates joins scan_en like that of the gates instanced in
# the RTL, because tied low it would leave their registers without a clock
# in shift.
set rejoined 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $scan_net} {
        continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq ""} {
        continue
    }
    $enable disconnect
    $enable connect $scan_net
    dict set ties [$tie getName] $net
    incr rejoined
}

# Ties left driving nothing
set removed 0
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
        incr removed
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

utl::info FLW 902 "Scan swap: $swapped flops to SDFH, $rejoined clock gates on scan_en, $removed ties removed."
dict for {name count} $kept {
    utl::info FLW 903 "Scan swap: $count $name kept without a scan twin."
}
utl::info FLW 904 [format "Core utilization after the swap: %.2f%%." [core_utilization $block]]
