# ============================================================================
# report_clocks.tcl : setup WNS and TNS per path group, slow corner
# ============================================================================

# The step's name, as 3_3_place_gp, comes from the metrics file on the
# command line, which openroad keeps out of argv.
set handle [open /proc/[pid]/cmdline]
set command_line [read $handle]
close $handle
set stage place
regexp {([0-9]_[0-9]_[a-z_]+)\.json} $command_line -> stage
set report [open $::env(REPORTS_DIR)/clocks_$stage.rpt w]
puts $report [format "%-14s %10s %12s %8s" group "WNS (ps)" "TNS (ps)" failing]

# Clock, gating and delay groups
foreach group [lsort [sta::path_group_names]] {
    if {$group eq "unconstrained"} {
        continue
    }
    set worst [find_timing_paths -path_group [list $group] -scenes slow -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
        continue
    }
    # Path ends last only until the next search.
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set failing [find_timing_paths -path_group [list $group] -scenes slow -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    }
    set line [format "%-14s %10.1f %12.1f %8d" $group $wns $total [llength $failing]]
    puts $report $line
    utl::info FLW 910 "Slow corner, $stage: $line"
}
close $report
