# ============================================================================
# post_cts.tcl : SRAM clocks, scheduled offsets, port budgets, then repair
# ============================================================================

source $::env(SOVA_FLOW_DIR)/scripts/clock_offsets.tcl

# Level tree steps (SOVA_TREE_TCL)
if {[info exists ::env(SOVA_TREE_TCL)] && $::env(SOVA_TREE_TCL) ne ""} {
    source $::env(SOVA_TREE_TCL)
}

# Port budgets count from the mean clock arrival, which exists only now.
# SDC_FILE is unset at this stage, so SOVA_SDC_FILE is read.
set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC_FILE)

# Unbuffered ports get a buffer, at the top only (SOVA_PORT_BUFFERS),
# because the scan chains are stitched after the flow buffers its ports
# (run record top-signoff). In the lane this step buffered the constant
# configuration outputs into loops (run record make-signoff).
set port_buffer BUFx2_ASAP7_75t_R
set buffered 0
set port_bterms [expr {[info exists ::env(SOVA_PORT_BUFFERS)] && $::env(SOVA_PORT_BUFFERS) ?
                       [[ord::get_db_block] getBTerms] : {}}]
foreach bterm $port_bterms {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        continue
    }
    set logic 0
    foreach iterm $iterms {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    set block [ord::get_db_block]
    set box [$bterm getBBox]
    set tag "port_buffer_$buffered"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $tag]
    set other [odb::dbNet_create $block "${tag}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
        # Loads moved behind the buffer
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $other
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $other
    } else {
        # Port moved behind the buffer
        $bterm disconnect
        $bterm connect $other
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $other
    }
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr buffered
}
utl::info FLW 933 "$buffered ports that met logic got a buffer."
if {$buffered > 0} {
    global_connect
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source $::env(SOVA_FLOW_DIR)/scripts/report_clocks.tcl
