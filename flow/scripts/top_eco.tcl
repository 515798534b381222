# ============================================================================
# top_eco.tcl : hold, slew and setup ECO on the routed top
# ============================================================================

# Global-route parasitics put the long scan-input wires and the lane
# crossings slower than extraction does, so hold and slew that the flow had
# repaired came out short at sign-off (run record top-signoff). The routed
# top is extracted here as sign-off extracts it, and only what misses is
# repaired.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The routed top, joined to its supplies as the flow's final report joins it
if {$::env(SOVA_ECO_STEP) eq "extract"} {
    read_db $::env(RESULTS_DIR)/6_1_fill.odb
    global_connect
} else {
    read_db $::env(SOVA_ECO_DB)
}
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

set block   [ord::get_db_block]
set out_dir $::env(SOVA_ECO_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The block is extracted in a session of its own (SOVA_ECO_STEP=extract),
# and the repair session reads the SPEF. The extractor rewrites the wires it
# reads in the session's database, which the detailed router then read as
# thousands of violations (run record top-eco).
proc extract_block {spef} {
    # Platform cut resistances, in ohms, go on the technology's layers, where
    # the extractor reads them
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

if {$::env(SOVA_ECO_STEP) eq "extract"} {
    extract_block $out_dir/eco_before.spef
    puts "top_eco: wrote $out_dir/eco_before.spef"
    exit
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out_dir/eco_before.spef
}

# ----------------------------------------------------------------------------
# Constraints on the final tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_summary {tag} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    puts [format "top_eco: %-6s setup %.1f ps, hold %.1f ps, %d slew violations" \
        $tag $setup $hold $slews]
}
eco_summary before
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/6_eco_slew_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/6_eco_hold_before.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/6_eco_setup_before.rpt

# ----------------------------------------------------------------------------
# What the design held before the edits
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc inst_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

array set before_inst {}
foreach inst [$block getInsts] {
    set before_inst([$inst getName]) [inst_state $inst]
}
array set before_net {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set before_net([$net getName]) [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
# The flow's global route read the top's own layer adjustments
if {[info exists ::env(SOVA_LAYER_ADJUSTMENT)]} {
    source $::env(SOVA_FLOW_DIR)/scripts/route_layers.tcl
}
global_route -start_incremental

# Clock pins slower than SOVA_ECO_CLOCK_SLEW ps at SS get a larger driver,
# one size a round. Sign-off limits clock slew at TT, where a bank's SRAM
# leaf read 79.4 ps against 96.0 ps here (run record top-signoff). Sizes
# are looked up without the Vt, which the clock step may have changed.
set clock_sizes {BUFx4 BUFx8 BUFx12 BUFx16f}
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $::env(SOVA_ECO_CLOCK_SLEW)} { continue }
        set driver [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
        if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
            lappend drivers $driver
        }
    }
    set resized 0
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        set size -1
        if {[regexp {^(.*)(_ASAP7_75t_(?:SL|L|R))$} $master -> base vt]} {
            set size [lsearch -exact $clock_sizes $base]
        }
        if {$size < 0 || $size == [llength $clock_sizes] - 1} {
            puts "top_eco: clock driver [$driver getName] ($master) has no larger size here"
            continue
        }
        set larger [lindex $clock_sizes [expr {$size + 1}]]$vt
        puts "top_eco: clock driver [$driver getName] [[$driver getMaster] getName] to $larger"
        $driver swapMaster [[ord::get_db] findMaster $larger]
        incr resized
    }
    if {$resized == 0} { break }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $out_dir/eco_before.spef
    }
}

# Slew, setup, then hold repair
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(SOVA_ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Legalize the new and resized cells only
# ----------------------------------------------------------------------------

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_inst($name)] || [lindex $before_inst($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "top_eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# With SOVA_ECO_REROUTE=all every signal wire is removed and the block is
# routed again from its guides. With touched, only nets whose pins changed
# or moved lose their wires.
array set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_inst($name)] || $before_inst($name) ne [inst_state $inst]} {
        set moved($name) 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set touched [expr {$::env(SOVA_ECO_REROUTE) eq "all" || ![info exists before_net($name)]
                       || $before_net($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$touched} {
            break
        }
        if {[info exists moved([[$iterm getInst] getName])]} {
            set touched 1
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "top_eco: [array size moved] cells moved or new, $rerouted nets to route again"
global_route -end_incremental

source $::env(SOVA_FLOW_DIR)/scripts/route_eco.tcl
route_eco top_eco $::env(SOVA_ECO_ROUTE_ITERATIONS)
filler_placement $::env(FILL_CELLS)
global_connect

write_db  $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
puts "top_eco: wrote $out_dir/6_1_fill.odb"

# ----------------------------------------------------------------------------
# Figures after the ECO, on a new extraction
# ----------------------------------------------------------------------------

# After the database is written, so that the extractor's changes stay out of it
extract_block $out_dir/eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out_dir/eco_after.spef
}
eco_summary after
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/6_eco_slew_after.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/6_eco_hold_after.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/6_eco_setup_after.rpt
