# ============================================================================
# check_cells.tcl : SLVT and hold-buffer shares of a level
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

# Share limits in percent
set slvt_limit 32.0
set hold_limit  8.0

if {[catch {

    # ------------------------------------------------------------------------
    # Database
    # ------------------------------------------------------------------------

    # A bare file name lies in the results folder
    set db_file [setting SOVA_CHECK_DB]
    if {[file tail $db_file] eq $db_file} {
        set db_file [setting RESULTS_DIR]/$db_file
    }
    if {![file isfile $db_file]} {
        error "database $db_file is missing"
    }
    read_db $db_file
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    puts "Cells of [$block getName] in $db_file"

    # ------------------------------------------------------------------------
    # Census
    # ------------------------------------------------------------------------

    # Fill, decap, taps and end caps carry no logic and are left out.
    set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
    set cells 0
    set slvt 0
    set area 0.0
    set hold_count 0
    set hold_area 0.0
    set odd_hold {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![$master isCore] || [$master getType] in $physical} {
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
            continue
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_SL $name]} {
            incr slvt
        }

        # repair_timing names its hold buffers holdN.
        if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
            if {[string match BUF* $name]} {
                incr hold_count
                set hold_area [expr {$hold_area + $cell_area}]
            } else {
                lappend odd_hold "[$inst getName] ($name)"
            }
        }
    }
    if {$cells == 0} {
        error "no standard cells"
    }
    if {[llength $odd_hold] > 0} {
        error "cells named as hold buffers are not buffers: [lrange $odd_hold 0 4]"
    }

    # ------------------------------------------------------------------------
    # Shares
    # ------------------------------------------------------------------------

    set slvt_share [expr {100.0 * $slvt / $cells}]
    set line [format "SLVT share %.2f%% (%d of %d cells), limit %.0f%%" $slvt_share $slvt $cells $slvt_limit]
    if {$slvt_share > $slvt_limit} {
        fail $line
    } else {
        pass $line
    }

    set hold_share [expr {100.0 * $hold_area / $area}]
    set line [format "hold-buffer share %.2f%% (%d buffers, %.1f of %.1f um2), under %.0f%%" \
        $hold_share $hold_count $hold_area $area $hold_limit]
    if {$hold_share >= $hold_limit} {
        fail $line
    } else {
        pass $line
    }

} message]} {
    fail "check could not run: $message"
}

verdict check_cells
