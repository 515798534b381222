# ============================================================================
# write_views.tcl : netlists, LEF, Liberty or SDC of a level
# ============================================================================

# Run by openroad. VIEW_STEP names the views of this session: netlist (both
# netlists, and the top's LEF), model (the top's Liberty at VIEW_CORNER) or
# sdc (the SDC of VIEW_MODE).

source [file join [file dirname [info script]] view_common.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is missing"
    }
    return $::env($name)
}

# Under a kept module the tree builder escapes the slashes in its names.
# Sign-off's layout, and so its extraction, has them plain where the
# database holds both forms.
proc plain_names {} {
    set block [ord::get_db_block]
    set named [concat [$block getInsts] [$block getNets]]
    if {[lsearch -regexp [lmap one $named {$one getName}] {[^\\]/}] < 0} {
        return
    }
    foreach one $named {
        if {[regsub -all {\\/} [$one getName] / plain]} {
            $one rename $plain
        }
    }
}

# Liberty and database of the level at each corner given
proc load_level {level lane_views db corners} {
    suppress_message STA 1212
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [view_libraries $level $corner $lane_views] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
        ungated_done
    }
    read_db $db
    plain_names
}

# As sign-off reads its extraction: the file's own divider while it is read
proc read_parasitics {level views corners} {
    foreach corner $corners {
        set spef $views/${level}_$corner.spef
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
        sta::set_path_divider /
        set missing [unannotated]
        if {[llength $missing] > 0} {
            error "[llength $missing] loaded nets lack parasitics at $corner, as at [lrange $missing 0 4]"
        }
    }
}

set step   [setting VIEW_STEP]
set level  [setting VIEW_LEVEL]
set views  [setting VIEW_DIR]
set db     [setting VIEW_DB]
set lane_views ""
if {$level eq "sova_top"} {
    set lane_views [setting VIEW_LANE_DIR]
}

# ----------------------------------------------------------------------------
# Netlists and the top's LEF
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
    read_db $db

    # Fill, tap and decap cells have supply pins only and no Liberty view.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$level.v
    write_verilog -include_pwr_gnd -remove_cells $physical $views/$level.pg.v

    if {$level eq "sova_top"} {
        write_abstract_lef -bloat_occupied_layers $views/$level.lef
    }
    puts "Netlists of $level in $views"
    exit 0
}

# ----------------------------------------------------------------------------
# Liberty of the top at one corner
# ----------------------------------------------------------------------------

# As the lane's (flow/scripts/lane_abstract.tcl): one corner a session, the
# SDC as the flow reads it, propagated clocks and that corner's extraction.
if {$step eq "model"} {
    set corner [setting VIEW_CORNER]
    load_level $level $lane_views $db $corner

    # write_timing_model folds the inputs' driving cell into every arc, and
    # the top's SDC sets one unconditionally. A later set_drive or
    # set_input_transition does not replace a driving cell, and none can be
    # unset, so set_driving_cell is made a no-op while the SDC is read.
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc [setting VIEW_SDC]
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell

    set_propagated_clock [all_clocks]
    read_parasitics $level $views $corner

    set flow_corner [view_flow_corner $corner]
    write_timing_model -library_name ${level}_$flow_corner -cell_name $level $views/${level}_$corner.lib
    puts "Liberty of $level at $corner ($flow_corner) in $views"
    exit 0
}

# ----------------------------------------------------------------------------
# SDC of one mode
# ----------------------------------------------------------------------------

# As sign-off reads it (SIGNOFF_MODE, clocks propagated on its extraction),
# but with the three corners in one session, so that each port budget's
# reference register is the one nearest its clock's mean at every corner.
if {$step eq "sdc"} {
    set mode [setting VIEW_MODE]
    set corners {SS TT FF}
    load_level $level $lane_views $db $corners
    read_parasitics $level $views $corners

    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc [setting VIEW_SDC]
    write_sdc -no_timestamp -digits 6 $views/${level}_$mode.sdc
    puts "SDC of $level in $mode in $views"
    exit 0
}

error "unknown step $step"
