# ============================================================================
# clock_arrivals.tcl : clock arrival at the registers, one corner
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is missing"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file isfile $path]} {
        error "$path is missing"
    }
    return $path
}

proc number {value what} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        error "$what is not a number ($value)"
    }
    return $value
}

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc line {label figures} {
    lassign $figures count low mean high
    return [format "%-34s %6d  %7.1f  %7.1f  %7.1f" $label $count $low $mean $high]
}

# Arrivals in ps from the clock's port at the active edge of every register,
# and the latest arrival at any other sink (macro clock pins)
proc arrivals {clock} {
    set source [lindex [get_property $clock sources] 0]
    set registers {}
    set macros {}
    foreach {edge transition} {rise_clock rise fall_clock fall} {
        set origin [number [get_property $source arrival_max_$transition] "arrival at [get_name $clock]"]
        foreach pin [all_registers -$edge $clock -clock_pins] {
            set time [number [get_property $pin arrival_max_$transition] "arrival at [get_full_name $pin]"]
            set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
            if {[$master isBlock]} {
                lappend macros [expr {$time - $origin}]
            } else {
                lappend registers [expr {$time - $origin}]
            }
        }
    }
    return [list $registers $macros]
}

set corners {SS slow TT typical FF fast}

if {[catch {

    # ------------------------------------------------------------------------
    # Libraries of the corner
    # ------------------------------------------------------------------------

    set corner [setting CLOCK_CORNER]
    if {![dict exists $corners $corner]} {
        error "corner $corner is none of [dict keys $corners]"
    }
    if {[info exists ::env(PLATFORM_DIR)]} {
        set platform $::env(PLATFORM_DIR)
    } else {
        set platform [setting FLOW_HOME]/platforms/asap7
    }

    # The kit warns by the hundred on timing groups of output pins.
    suppress_message STA 1212
    # Releases as the platform's configuration names them. The kit also
    # holds a later SIMPLE_RVT_FF, which is not read.
    set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
    foreach vt {RVT LVT SLVT} {
        dict for {family release} $releases {
            read_liberty [existing $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release]
        }
    }
    # The SRAMs have a typical view only, which serves every corner.
    foreach macro {fakeram_256x64 fakeregfile_128x64} {
        read_liberty [existing $platform/lib/NLDM/$macro.lib]
    }

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------

    set db_file [existing [setting CLOCK_DB]]
    set spef [existing [setting CLOCK_SPEF]]

    # Written by the lane's run and read by the top's, corner for corner
    set figures_file [setting CLOCK_LANE_FIGURES]

    # The lane's master is in the database, its timing in the view of the
    # corner, which must be read before the database.
    if {[info exists ::env(CLOCK_LANE_VIEWS)]} {
        read_liberty [existing $::env(CLOCK_LANE_VIEWS)/sova_lane_[dict get $corners $corner].lib]
    }
    read_db $db_file
    set level [[ord::get_db_block] getName]
    if {$level ni {sova_lane sova_top}} {
        error "unknown level $level"
    }
    read_spef $spef

    set ::SIGNOFF_MODE func
    set root [file normalize [file join [file dirname [info script]] ..]]
    read_sdc $root/constraints/$level.sdc
    set_propagated_clock [all_clocks]

    # The tree is measured as built, without the on-chip derate.
    unset_timing_derate

    # Properties crash on a graph that no search has built.
    report_worst_slack -max

    puts "Clock arrivals of $level at $corner in $db_file, SPEF $spef"

    if {$level eq "sova_top"} {
        set handle [open [existing $figures_file]]
        set lane [read $handle]
        close $handle
        if {[dict get $lane corner] ne $corner} {
            error "lane figures in $figures_file are for [dict get $lane corner], not $corner"
        }
        foreach key {count low mean high} {
            number [dict get $lane $key] "lane figure $key"
        }
        puts [line "lane lclk registers, from its pin" [dict values [dict remove $lane corner]]]
    } elseif {[file exists $figures_file]} {
        file delete $figures_file
    }

    # ------------------------------------------------------------------------
    # Figures by clock
    # ------------------------------------------------------------------------

    puts [format "%-34s %6s  %7s  %7s  %7s" "clock, ps from its pin" count min mean max]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [arrivals $clock] registers macros
        if {[llength $registers] == 0} {
            error "$name reaches no register"
        }
        set own [spread $registers]
        puts [line "$name registers" $own]
        if {[llength $macros] > 0 && ![string match lclk* $name]} {
            puts [line "$name macro clock pins" [spread $macros]]
        }

        if {$level eq "sova_lane"} {
            set handle [open $figures_file w]
            puts $handle [list corner $corner count [lindex $own 0] low [lindex $own 1] mean [lindex $own 2] high [lindex $own 3]]
            close $handle
            continue
        }

        # Each lane's registers lie behind its lclk pin.
        if {[regexp {^lclk([0-3])$} $name -> n]} {
            set pin [get_pins -quiet u_lane$n/lclk]
            if {$pin eq ""} {
                error "u_lane$n/lclk is missing"
            }
            set source [lindex [get_property $clock sources] 0]
            set at_lane [expr {[number [get_property $pin arrival_max_rise] "arrival at u_lane$n/lclk"] \
                - [get_property $source arrival_max_rise]}]
            lassign $own count low mean high
            set lane_count [dict get $lane count]
            set total [expr {$count + $lane_count}]
            set with_lane [list $total \
                [expr {min($low, $at_lane + [dict get $lane low])}] \
                [expr {($count * $mean + $lane_count * ($at_lane + [dict get $lane mean])) / $total}] \
                [expr {max($high, $at_lane + [dict get $lane high])}]]
            puts [format "%-34s %6s  %7.1f" "u_lane$n/lclk pin" "" $at_lane]
            puts [line "$name registers with lane $n's" $with_lane]
        }
    }

} message]} {
    puts "clock_arrivals: failed: $message"
    exit 1
}
puts "clock_arrivals: done"
exit 0
