# ============================================================================
# views_check.tcl : read-back of a level's views in OpenSTA
# ============================================================================

# Run by sta with CHECK_VIEWS (the views folder), CHECK_LEVEL, CHECK_CORNER
# and CHECK_MODE in the environment. CHECK_MODE=supply links the netlist
# with supply pins alone.

source [file join [file dirname [info script]] view_common.tcl]

set failures 0

proc verdict {ok item message} {
    global failures label
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s  %-30s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $item $message]
}

# Runs a script and returns what the timer reported, warnings included
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text [expr {[string match Error* $message] ? $message : "Error: $message"}] \n
    }
    return [string trim $text]
}

proc first_line {text} {
    return [lindex [split $text \n] 0]
}

set views  $::env(CHECK_VIEWS)
set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set label  "$level $corner $mode"
set folder $views/$level

if {[catch {

    # ------------------------------------------------------------------------
    # Liberty of the corner
    # ------------------------------------------------------------------------

    # The kit's timing groups on output pins warn by the hundred
    suppress_msg 1212
    set libraries [view_libraries $level $corner $views/sova_lane]
    set text [captured {
        foreach lib $libraries {
            read_liberty $lib
        }
    }]
    ungated_done
    set errors [lsearch -all -inline -regexp [split $text \n] {^Error}]
    verdict [expr {[llength $errors] == 0}] liberty \
        "[llength $libraries] files[expr {[llength $errors] ? ", [first_line $errors]" : ""}]"

    # ------------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------------

    set netlist $folder/[expr {$mode eq "supply" ? "$level.pg.v" : "$level.v"}]
    set linked 0
    set text [captured {
        read_verilog $netlist
        set linked [link_design -no_black_boxes $level]
    }]
    set warnings [lsearch -all -inline -regexp [split $text \n] {\S}]
    if {!$linked} {
        verdict 0 netlist "[file tail $netlist]: [first_line [join $warnings \n]]"
        exit 1
    }

    set leaves [get_cells -quiet -hierarchical -filter "is_hierarchical==0" *]
    set unresolved {}
    set unpowered 0
    set supplies {}
    foreach cell $leaves {
        set model [get_property $cell liberty_cell]
        if {$model eq ""} {
            lappend unresolved [get_full_name $cell]
            continue
        }
        set name [get_name $model]
        if {![dict exists $supplies $name]} {
            set absent 0
            foreach pin {VDD VSS} {
                if {[$model find_liberty_port $pin] eq "NULL"} {
                    incr absent
                }
            }
            dict set supplies $name $absent
        }
        incr unpowered [dict get $supplies $name]
    }

    # The SRAMs' views have no supply pins, so the link leaves their supply
    # connections out. Exactly those warnings are expected.
    set bare 0
    if {$mode eq "supply"} {
        set bare [llength [lsearch -all -regexp $warnings {port (VDD|VSS) not found}]]
        set warnings [lsearch -all -inline -not -regexp $warnings {port (VDD|VSS) not found}]
    }
    if {[llength $warnings] > 0 || [llength $unresolved] > 0 || ($mode eq "supply" && $bare != $unpowered)} {
        set reason [first_line [join $warnings \n]]
        if {[llength $unresolved] > 0} {
            set reason "[llength $unresolved] cells without Liberty, as [lrange $unresolved 0 2]"
        } elseif {$reason eq ""} {
            set reason "$bare supply pins left out, $unpowered expected"
        }
        verdict 0 netlist "[file tail $netlist]: $reason"
        exit 1
    }
    if {$mode eq "supply"} {
        verdict 1 netlist "[file tail $netlist]: [llength $leaves] cells, every one resolved,\
            $bare supply connections left out on cells whose Liberty has no supply pins"
        exit [expr {$failures > 0}]
    }
    verdict 1 netlist "[file tail $netlist]: [llength $leaves] cells, every one resolved"

    # ------------------------------------------------------------------------
    # The level's own Liberty view
    # ------------------------------------------------------------------------

    # Its pins are the netlist's ports and the supplies.
    set view $folder/${level}_$corner.lib
    set text [captured {
        read_liberty $view
    }]
    set cell [get_lib_cells -quiet ${level}_[view_flow_corner $corner]/$level]
    if {$text ne ""} {
        verdict 0 view "[file tail $view]: [first_line $text]"
    } elseif {$cell eq ""} {
        verdict 0 view "[file tail $view] has no cell $level"
    } else {
        set pins {}
        foreach pin [get_lib_pins -quiet [get_name [$cell liberty_library]]/$level/*] {
            if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
                lappend pins [get_name $pin]
            }
        }
        set ports [lmap port [get_ports *] {get_name $port}]
        set extra {}
        foreach name $pins {
            if {$name ni $ports} {
                lappend extra $name
            }
        }
        set absent {}
        foreach name $ports {
            if {$name ni $pins} {
                lappend absent $name
            }
        }
        set arcs [llength [$cell timing_arc_sets]]
        set ok [expr {![llength $extra] && ![llength $absent] && $arcs > 0}]
        verdict $ok view "[file tail $view]: [llength $pins] pins against [llength $ports] ports\
            ([llength $extra] extra, [llength $absent] missing), $arcs arc sets"
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    set spef $folder/${level}_$corner.spef
    set text [captured {
        read_spef $spef
    }]
    set missing [unannotated]
    if {$text ne ""} {
        verdict 0 spef "[file tail $spef]: [first_line $text]"
    } elseif {[llength $missing] > 0} {
        verdict 0 spef "[file tail $spef]: [llength $missing] loaded nets without parasitics, as [lrange $missing 0 2]"
    } else {
        verdict 1 spef "[file tail $spef]: every loaded net annotated"
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------

    set sdc $folder/${level}_$mode.sdc
    set text [captured {
        read_sdc $sdc
    }]
    if {$text ne ""} {
        verdict 0 sdc "[file tail $sdc]: [first_line $text]"
    } else {
        # In shift, case analysis leaves the functional endpoints untimed.
        set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
        if {$mode eq "func"} {
            lappend checks -unconstrained_endpoints
        }
        set text [captured {
            check_setup -verbose {*}$checks
        }]
        if {$text ne ""} {
            verdict 0 sdc "[file tail $sdc]: check_setup: [first_line $text]"
        } else {
            set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
            set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
            verdict 1 sdc [format "%s: %d clocks, check_setup clean, worst setup %.1f ps, hold %.1f ps" \
                [file tail $sdc] [llength [all_clocks]] $setup $hold]
        }
    }

} message]} {
    verdict 0 session $message
}

exit [expr {$failures > 0}]
