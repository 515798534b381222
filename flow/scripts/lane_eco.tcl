# ============================================================================
# lane_eco.tcl : slew ECO on the routed lane
# ============================================================================

# The flow repairs slew on global-route estimates, and the routed lane's
# extraction, which matches sign-off's, showed pins over the limit at SS on
# nets spread over several slices. Such nets are split into groups by
# location, each behind a buffer at its centre, and only the touched nets
# are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_thread_count $::env(NUM_CORES)

set out_dir  $::env(SOVA_ECO_DIR)
set group    [expr {[info exists ::env(SOVA_ECO_GROUP)] ? $::env(SOVA_ECO_GROUP) : 20}]
set buf_cell BUFx4f_ASAP7_75t_R
set block    [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets with a load pin over its slew limit (the slow corner is the worst)
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/6_eco_slew_before.rpt
report_check_types -max_slew -violators > $report
set nets {}
set n_pins 0
set f [open $report]
foreach line [split [read $f] "\n"] {
    if {![string match "*(VIOLATED)" [string trim $line]]} { continue }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} {
        error "lane_eco: cannot read the pin of the report line '$line'"
    }
    incr n_pins
    set name [get_full_name [get_nets -of_objects $pin]]
    if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
}
close $f
puts "lane_eco: $n_pins report lines over the slew limit, on [llength $nets] nets: $nets"
if {[llength $nets] == 0} {
    puts "lane_eco: nothing to do"
}

# ----------------------------------------------------------------------------
# Load groups by location
# ----------------------------------------------------------------------------

proc split_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap i $items {lindex $i 0}]
    set ys [lmap i $items {lindex $i 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set touched {}
set new_insts {}
set n_buf 0
foreach name $nets {
    set items {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend items [list $x $y $pin]
    }
    set groups [split_groups $items $group]
    puts "lane_eco: net $name, [llength $items] loads in [llength $groups] groups"
    lappend touched $name
    foreach g $groups {
        set sx 0; set sy 0
        foreach i $g { set sx [expr {$sx + [lindex $i 0]}]; set sy [expr {$sy + [lindex $i 1]}] }
        set cx [expr {double($sx) / [llength $g] / [$block getDbUnitsPerMicron]}]
        set cy [expr {double($sy) / [llength $g] / [$block getDbUnitsPerMicron]}]
        set pins [lmap i $g {lindex $i 2}]
        set bname eco_slew_buf_$n_buf
        set nname eco_slew_net_$n_buf
        set made [insert_buffer -buffer_cell $buf_cell -net $name -load_pins $pins \
            -location [list $cx $cy] -buffer_name $bname -net_name $nname]
        # The command returns the new buffer, whose name carries a suffix.
        if {[catch {set dbinst [sta::sta_to_db_inst $made]}]} { set dbinst $made }
        if {$dbinst eq "" || $dbinst eq "NULL"} {
            error "lane_eco: no buffer was inserted on $name"
        }
        set out_net ""
        foreach it [$dbinst getITerms] {
            if {[$it isOutputSignal]} { set out_net [[$it getNet] getName] }
        }
        puts "lane_eco: [$dbinst getName] drives $out_net with [llength $g] loads"
        lappend touched $out_net
        lappend new_insts [$dbinst getName]
        incr n_buf
    }
}
puts "lane_eco: $n_buf buffers inserted"

# Every other cell is locked while the new buffers are legalized, so only
# those move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts [$inst getName]] >= 0} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

foreach name $touched {
    set dbnet [$block findNet $name]
    if {[$dbnet getWire] ne "NULL"} {
        odb::dbWire_destroy [$dbnet getWire]
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, fill and supplies
# ----------------------------------------------------------------------------

source $::env(SOVA_FLOW_DIR)/scripts/route_eco.tcl
route_eco lane_eco 64
filler_placement $::env(FILL_CELLS)
global_connect

file mkdir $out_dir
write_db  $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
puts "lane_eco: wrote $out_dir/6_1_fill.odb"
