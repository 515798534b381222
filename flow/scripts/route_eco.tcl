# ============================================================================
# route_eco.tcl : detailed route of an ECO past DRT-1231
# ============================================================================

# When the router stops with DRT-1231 (a pin without an access point), that
# net's wire is destroyed too and the router runs again, at most eight times.
# Its own passes can rip up an untouched net beside a new cell.
proc route_eco {tag iterations} {
    global router_log
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            tee -variable router_log [list detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                -droute_end_iter $iterations -verbose 1]
        } message]
        if {!$failed} {
            break
        }
        if {$attempt >= 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin_name]} {
            error "$tag: detailed routing failed on attempt $attempt: $message"
        }

        # The message escapes the name's brackets, as the database does
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "$tag: cannot find the instance of pin $pin_name"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        puts "$tag: routing attempt $attempt stopped on $pin_name; net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {![design_is_routed]} {
        error "$tag: the design has unrouted nets after the ECO"
    }
}
