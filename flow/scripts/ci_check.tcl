# ============================================================================
# ci_check.tcl : lane gates on constraints, macros and supplies
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SOVA_FLOW_DIR)/scripts/sdc_check.tcl

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

if {[catch {

    # ------------------------------------------------------------------------
    # Flow logs up to the checked step
    # ------------------------------------------------------------------------

    set stem [file rootname $::env(SOVA_CHECK_DB)]
    set logs {}
    foreach step {1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell
                  2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
                  3_4_place_resized 3_5_place_dp} {
        lappend logs $step
        if {$step eq $stem} {
            break
        }
    }
    if {[lindex $logs end] ne $stem} {
        error "no flow step named $stem"
    }
    foreach step $logs {
        set path $::env(LOG_DIR)/$step.log
        if {![file exists $path]} {
            error "log $path is missing"
        }
        set handle [open $path]
        set text [read $handle]
        close $handle
        foreach line [grep_ids $text $::nothing_ids] {
            fail "$step: $line"
        }
        foreach line [split $text \n] {
            if {[regexp {^\[ERROR [A-Z]+-[0-9]+\]} $line] || [regexp {\[(WARNING|ERROR) (MPL|DPL|PDN|TAP)-[0-9]+\]} $line]} {
                fail "$step: [string trim $line]"
            }
        }
    }
    pass "logs read: [join $logs {, }]"

    # check_setup on the flow's SDC
    set handle [open $::env(LOG_DIR)/2_1_floorplan.log]
    set text [read $handle]
    close $handle
    if {[string first "Floorplan check_setup" $text] < 0} {
        error "2_1_floorplan.log holds no check_setup section"
    }
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (are|is) [0-9]+ } $line]} {
            fail "2_1_floorplan: $line"
        }
    }

    # ------------------------------------------------------------------------
    # Database, with the committed SDC read afresh
    # ------------------------------------------------------------------------

    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$::env(SOVA_CHECK_DB)

    set misses [sdc_misses $::env(SOVA_SDC_FILE) flow]
    foreach miss $misses {
        fail "SDC: $miss"
    }
    if {[llength $misses] == 0} {
        pass "SDC names only existing objects; check_setup clean"
    }

    set block [ord::get_db_block]
    set core  [$block getCoreArea]

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set before [llength $failures]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
    }
    if {[llength $failures] == $before} {
        pass "[llength $macros] macros legal"
    }

    # ------------------------------------------------------------------------
    # Supplies
    # ------------------------------------------------------------------------

    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr loose
                if {$loose <= 10} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
                }
            }
        }
    }
    if {$loose > 10} {
        fail "$loose supply pins unconnected in all"
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL" || ![[$block findNet $net] isSpecial]} {
            fail "supply net $net missing or not special"
        }
    }
    if {$loose == 0} {
        pass "every supply pin on VDD or VSS"
    }

} message]} {
    fail "check could not run: $message"
}

if {[llength $failures] > 0} {
    puts "flow-ci: [llength $failures] failures"
    exit 1
}
puts "flow-ci: pass"
exit 0
