# ============================================================================
# check_clock_tree.tcl : insertion, skew and offsets at SS, derated
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]

proc judge {ok message} {
    if {$ok} {
        pass $message
    } else {
        fail $message
    }
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# One CSV line, with double-quoted fields
proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    set length [string length $line]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $line $i]
        if {$quoted} {
            if {$char eq "\"" && [string index $line [expr {$i + 1}]] eq "\""} {
                append field \"
                incr i
            } elseif {$char eq "\""} {
                set quoted 0
            } else {
                append field $char
            }
        } elseif {$char eq "\""} {
            set quoted 1
        } elseif {$char eq ","} {
            lappend fields $field
            set field ""
        } else {
            append field $char
        }
    }
    if {$quoted} {
        error "unclosed quote"
    }
    lappend fields $field
    return $fields
}

proc number {value what} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        error "$what is not a number ($value)"
    }
    return $value
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival of every sink of a clock at its active edge, from the clock's
# port, in ps, and whether the sink is a register rather than a macro
proc sink_arrivals {clock skip} {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    set arrivals {}
    foreach {edge transition} {rise_clock rise fall_clock fall} {
        set origin [number [get_property $source arrival_max_$transition] "arrival at $name's pin"]
        foreach pin [all_registers -$edge $clock -clock_pins] {
            set label [get_full_name $pin]
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst ref_name] in $skip} {
                continue
            }
            set register [expr {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]}]
            set reaching [lmap other [get_property $pin clocks] {get_name $other}]
            if {$reaching ne [list $name]} {
                error "$label is reached by clocks $reaching"
            }
            set time [number [get_property $pin arrival_max_$transition] "arrival at $label"]
            dict set arrivals $label [list [expr {$time - $origin}] $register]
        }
    }
    return $arrivals
}

set root [file normalize [file join [file dirname [info script]] ..]]
# Insertion and skew caps in ps
set limits {
    lclk {insertion 560 skew 100}
    cclk {insertion 350 skew  80}
}
set offset_tolerance 20.0

if {[catch {

    # ------------------------------------------------------------------------
    # Database and parasitics
    # ------------------------------------------------------------------------

    set level [setting DESIGN_NAME]
    if {$level ni {sova_lane sova_top}} {
        error "unknown level $level"
    }
    # The lane's run writes this figures file and the top's run reads it. A
    # lane run that stops leaves no figures behind for the top.
    set lane_clock [optional SOVA_LANE_CLOCK]
    if {$level eq "sova_lane" && $lane_clock ne ""} {
        file delete $lane_clock
    }

    # A bare file name lies in the results folder
    set db_file [setting SOVA_CHECK_DB]
    if {[file tail $db_file] eq $db_file} {
        set db_file [setting RESULTS_DIR]/$db_file
    }
    if {![file isfile $db_file]} {
        error "database $db_file is missing"
    }

    # The slow corner alone, so that every max arrival is an SS one. The
    # kit's timing groups on output pins warn by the hundred.
    suppress_message STA 1212
    foreach library [setting SLOW_LIB_FILES] {
        read_liberty $library
    }
    read_db $db_file
    source [setting LAYER_PARASITICS_FILE]
    set block [ord::get_db_block]

    # Clocks are propagated before the parasitics are estimated, since
    # the estimate leaves ideal clock nets out.
    set ::SIGNOFF_MODE func
    read_sdc [setting SOVA_SDC_FILE]
    set_propagated_clock [all_clocks]

    set spef [optional SOVA_SPEF]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
            set routed 1
            break
        }
    }
    if {$spef ne ""} {
        if {![file isfile $spef]} {
            error "parasitics $spef are missing"
        }
        read_spef $spef
        set parasitics "SPEF [file tail $spef]"
    } elseif {$routed} {
        estimate_parasitics -global_routing
        set parasitics "global-route estimates"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimates"
    }
    puts "Clock tree of $level in $db_file, SS, $parasitics, SDC derates"

    # Arrivals are read as properties, which crash on a graph that no
    # search has built yet (seen after global-route estimates).
    report_worst_slack -max

    # ------------------------------------------------------------------------
    # Skew schedule
    # ------------------------------------------------------------------------

    set table [optional SOVA_SKEW_TABLE]
    if {$table eq ""} {
        set table $root/flow/skew_schedule.csv
    }
    if {![file isfile $table]} {
        error "skew schedule $table is missing"
    }
    set handle [open $table]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set header [string trim [lindex $lines 0]]
    if {$header ne "level,group,clock,pins,planned_ps,path"} {
        error "skew schedule header is '$header'"
    }
    set groups {}
    set row 1
    foreach line [lrange $lines 1 end] {
        incr row
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [csv_fields [string trimright $line \r]]
        if {[llength $fields] != 6} {
            error "skew schedule line $row has [llength $fields] fields"
        }
        lassign $fields row_level group clock pins planned path
        if {$row_level ni {sova_lane sova_top}} {
            error "skew schedule line $row names level $row_level"
        }
        if {$row_level ne $level} {
            continue
        }
        if {[dict exists $groups $group]} {
            error "skew schedule line $row repeats group $group"
        }
        if {[llength $pins] == 0} {
            error "skew schedule line $row has no pins"
        }
        dict set groups $group [list $clock $pins [number $planned "planned_ps on line $row"]]
    }

    # ------------------------------------------------------------------------
    # Sinks
    # ------------------------------------------------------------------------

    # A lane is a sink of the top's tree with its own tree behind it, whose
    # figures come from the lane's run.
    if {$level eq "sova_top"} {
        if {$lane_clock eq "" || ![file isfile $lane_clock]} {
            error "lane clock figures '$lane_clock' are missing"
        }
        set handle [open $lane_clock]
        set lane [read $handle]
        close $handle
        foreach key {insertion low high} {
            number [dict get $lane $key] "lane figure $key"
        }
        puts [format "Lane tree from %s: insertion %.1f ps, arrival less offset %.1f to %.1f ps" \
            [dict get $lane source] [dict get $lane insertion] [dict get $lane low] [dict get $lane high]]
    }

    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set sinks {}
    foreach name $clocks {
        dict set sinks $name [sink_arrivals [get_clocks $name] sova_lane]
    }

    # Each group's pins, and the group of each pin
    set member {}
    dict for {group entry} $groups {
        lassign $entry clock patterns planned
        set targets [expr {$clock eq "lclk" && $level eq "sova_top" ? [lsearch -all -inline $clocks lclk?] : [list $clock]}]
        if {[llength $targets] == 0 || ![dict exists $sinks [lindex $targets 0]]} {
            fail "group $group names clock $clock, which $level does not have"
            continue
        }
        foreach pattern $patterns {
            set matched 0
            foreach target $targets {
                foreach pin [dict keys [dict get $sinks $target]] {
                    if {[string match $pattern $pin]} {
                        incr matched
                        if {[dict exists $member $pin] && [dict get $member $pin] ne $group} {
                            fail "sink $pin is in groups [dict get $member $pin] and $group"
                        }
                        dict set member $pin $group
                    }
                }
            }
            if {$matched == 0} {
                fail "group $group pattern $pattern matches no clock sink"
            }
        }
    }

    # ------------------------------------------------------------------------
    # Figures by clock
    # ------------------------------------------------------------------------

    foreach name $clocks {
        set arrivals [dict get $sinks $name]
        if {[dict size $arrivals] == 0} {
            fail "$name reaches no sink"
            continue
        }
        set family [expr {[string match lclk* $name] ? "lclk" : $name}]

        # Reference: the mean over registers in no group
        set free {}
        dict for {pin entry} $arrivals {
            lassign $entry time register
            if {$register && ![dict exists $member $pin]} {
                lappend free $time
            }
        }
        if {[llength $free] == 0} {
            fail "$name has no register outside the groups to refer to"
            continue
        }
        set reference [mean $free]

        # Arrival less the planned offset of each sink
        set latest -1e30
        set shifted {}
        set by_group {}
        dict for {pin entry} $arrivals {
            set time [lindex $entry 0]
            set latest [expr {max($latest, $time)}]
            set offset 0.0
            if {[dict exists $member $pin]} {
                set group [dict get $member $pin]
                set offset [lindex [dict get $groups $group] 2]
                dict lappend by_group $group $time
            }
            lappend shifted [expr {$time - $offset}]
        }
        set count [dict size $arrivals]

        # At the top, each lane's sinks lie behind its lclk pin.
        set through ""
        if {$level eq "sova_top" && [regexp {^lclk([0-3])$} $name -> n]} {
            set pin [get_pins -quiet u_lane$n/lclk]
            if {$pin eq ""} {
                error "u_lane$n/lclk is missing"
            }
            set source [lindex [get_property [get_clocks $name] sources] 0]
            set at_lane [expr {[number [get_property $pin arrival_max_rise] "arrival at u_lane$n/lclk"] \
                - [get_property $source arrival_max_rise]}]
            set latest [expr {max($latest, $at_lane + [dict get $lane insertion])}]
            lappend shifted [expr {$at_lane + [dict get $lane low]}] [expr {$at_lane + [dict get $lane high]}]
            set through [format ", u_lane%d/lclk at %.1f ps" $n $at_lane]
        }

        set skew [expr {[tcl::mathfunc::max {*}$shifted] - [tcl::mathfunc::min {*}$shifted]}]
        if {[dict exists $limits $family]} {
            set cap [dict get $limits $family insertion]
            judge [expr {$latest <= $cap}] [format "%s insertion %.1f ps, limit %d ps (%d sinks%s)" \
                $name $latest $cap $count $through]
            set cap [dict get $limits $family skew]
            judge [expr {$skew <= $cap}] [format "%s skew %.1f ps with offsets excluded, limit %d ps" \
                $name $skew $cap]
        } else {
            puts [format "      %s insertion %.1f ps, no limit (%d sinks)" $name $latest $count]
            puts [format "      %s skew %.1f ps with offsets excluded, no limit" $name $skew]
        }

        # Offsets against their plan
        dict for {group times} $by_group {
            set planned [lindex [dict get $groups $group] 2]
            set achieved [expr {[mean $times] - $reference}]
            judge [expr {abs($achieved - $planned) <= $offset_tolerance}] \
                [format "%s group %s offset %+.1f ps, planned %+.1f ps, within %.0f ps (%d sinks)" \
                    $name $group $achieved $planned $offset_tolerance [llength $times]]
        }

        # The lane's figures for the top
        if {$level eq "sova_lane" && $name eq "lclk"} {
            set figures [list source [file tail $db_file] insertion $latest \
                low [tcl::mathfunc::min {*}$shifted] high [tcl::mathfunc::max {*}$shifted] reference $reference]
        }
    }

    if {$level eq "sova_lane"} {
        if {![info exists figures]} {
            error "no figures for lclk"
        }
        if {$lane_clock ne ""} {
            set handle [open $lane_clock w]
            puts $handle $figures
            close $handle
            puts "Lane figures written to $lane_clock"
        }
    }

} message]} {
    fail "check could not run: $message"
}

verdict check_clock_tree
