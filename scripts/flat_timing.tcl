# ============================================================================
# flat_timing.tcl : flat top and lanes, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] liberty_ungated.tcl]

proc need {file} {
    if {![file isfile $file]} {
        error "$file is missing"
    }
    return $file
}

# Drivers with loads whose net lacks parasitics, in whole or in part
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing {}
    foreach line [split $text \n] {
        if {[regexp {^Found [0-9]+ } $line] || [string trim $line] eq ""} {
            continue
        }
        # A port's net carries its name, and a name that cannot be looked
        # up counts as missing. The tree's dummy loads drive no net.
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
        } else {
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                lappend missing $name
                continue
            }
        }
        if {[get_pins -quiet -of_objects $net -filter "direction==input"] ne ""} {
            lappend missing $name
        }
    }
    return $missing
}

# Worst path of one group and side, or an empty list
proc worst {group side} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set root [file normalize [file join [file dirname [info script]] ..]]

if {[catch {

    # ------------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------------

    set mode   [setting FLAT_MODE]
    set corner [setting FLAT_CORNER]
    if {$mode ni {func shift}} {
        error "unknown mode $mode"
    }
    if {$corner ni {slow fast}} {
        error "unknown corner $corner"
    }
    set lanes {0 1 2 3}

    # A sign-off output folder of each level, or a bare netlist, which is
    # timed with ideal clocks and no parasitics
    set sources {}
    foreach level {top lane} {
        set given [setting FLAT_[string toupper $level]]
        if {[file isdirectory $given]} {
            dict set sources $level netlist [need $given/layout/final.v]
            dict set sources $level spef [need $given/parasitics/[dict get {slow SS fast FF} $corner].spef]
        } else {
            dict set sources $level netlist [need $given]
            dict set sources $level spef ""
        }
    }
    set layout [expr {[dict get $sources top spef] ne ""}]
    if {$layout != ([dict get $sources lane spef] ne "")} {
        error "one level has parasitics and the other has none"
    }
    puts "Flat timing of sova_top, $mode at $corner"

    # ------------------------------------------------------------------------
    # Libraries
    # ------------------------------------------------------------------------

    # The flow's file set of the kit at every Vt, and the SRAMs' one view.
    # The kit's timing groups on output pins warn by the hundred, and so
    # does every search across the asynchronous clocks' periods.
    suppress_msg 1212 1010
    set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
    set process [dict get {slow SS fast FF} $corner]
    set kit {}
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach vt {L R SL} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_${stamp}.lib*]
            if {[llength $found] != 1} {
                error "no single $family ${vt}VT $process library in $lib_dir"
            }
            lappend kit [lindex $found 0]
        }
    }
    # Clock gates as sign-off times them (scripts/liberty_ungated.tcl)
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    foreach lib [ungated_libraries $kit $scratch] {
        read_liberty $lib
    }
    ungated_done
    read_liberty [need $lib_dir/fakeram_256x64.lib]
    read_liberty [need $lib_dir/fakeregfile_128x64.lib]

    # ------------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------------

    # The lane is linked as logic, so no Liberty view of it may be loaded.
    # A module defined in both netlists would silently replace the other.
    set modules {}
    foreach level {lane top} {
        set handle [open [dict get $sources $level netlist]]
        set text [read $handle]
        close $handle
        foreach {match name} [regexp -all -inline -line {^\s*module\s+([^\s(]+)} $text] {
            if {[dict exists $modules $name]} {
                error "module $name is defined by both netlists"
            }
            dict set modules $name $level
        }
    }
    if {![dict exists $modules sova_lane] || [dict get $modules sova_lane] ne "lane"} {
        error "the lane netlist does not define sova_lane"
    }
    if {[get_lib_cells -quiet */sova_lane] ne ""} {
        error "a Liberty view of sova_lane is loaded"
    }

    read_verilog [dict get $sources lane netlist]
    read_verilog [dict get $sources top netlist]
    if {![link_design sova_top]} {
        error "sova_top does not link"
    }
    foreach n $lanes {
        set lane [get_cells -quiet u_lane$n]
        if {$lane eq "" || ![get_property $lane is_hierarchical]} {
            error "u_lane$n is not linked as logic"
        }
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    # Before the SDC, which measures clock arrivals for the port budgets
    if {$layout} {
        read_spef [dict get $sources top spef]
        foreach n $lanes {
            read_spef -path u_lane$n [dict get $sources lane spef]
        }
        set missing [unannotated]
        if {[llength $missing] > 0} {
            fail "[llength $missing] loaded nets lack parasitics, as at [lrange $missing 0 4]"
        } else {
            pass "every loaded net has parasitics"
        }
    } else {
        puts "note: netlists without parasitics, ideal clocks"
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------

    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built $layout
    set ::sova_flat 1
    read_sdc [need $root/constraints/sova_top.sdc]
    if {$layout} {
        set_propagated_clock [all_clocks]
    }

    # ------------------------------------------------------------------------
    # Slack by clock
    # ------------------------------------------------------------------------

    # The search runs once here, so the group names are known.
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set groups [lsort [sta::path_group_names]]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {$name ni $groups} {
            fail "$mode $corner clock $name has no timed path"
        }
    }
    puts [format "      %-6s %-6s %-22s %-6s %10s  %s" mode corner group check "slack ps" "worst path"]
    foreach group $groups {
        if {$group eq "unconstrained"} {
            continue
        }
        foreach {check side} {setup max hold min} {
            set found [worst $group $side]
            if {[llength $found] == 0} {
                if {[get_clocks -quiet $group] ne ""} {
                    fail "$mode $corner $group has no $check path"
                }
                continue
            }
            lassign $found slack from to
            set line [format "%-6s %-6s %-22s %-6s %10.1f  %s -> %s" $mode $corner $group $check $slack $from $to]
            if {$slack < 0} {
                fail $line
            } else {
                pass $line
            }
        }
    }

    # ------------------------------------------------------------------------
    # Paths across the lane boundary
    # ------------------------------------------------------------------------

    # Samples enter each lane and LLRs leave it. A path through the lane's
    # pins that starts or ends inside it shows that the boundary is timed
    # through, not cut at a model.
    foreach n $lanes {
        foreach {port inward} {smp_data 1 llr_data 0} {
            set pins [get_pins -quiet u_lane$n/$port*]
            if {$pins eq ""} {
                fail "u_lane$n has no pins $port"
                continue
            }
            set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
            if {[llength $paths] == 0} {
                fail "no path through u_lane$n/$port"
                continue
            }
            set path [lindex $paths 0]
            set from [get_full_name [get_property $path startpoint]]
            set to   [get_full_name [get_property $path endpoint]]
            set inside [expr {$inward ? $to : $from}]
            set outside [expr {$inward ? $from : $to}]
            set line [format "timed through u_lane%d/%s: %s -> %s (slack %.1f ps)" \
                $n $port $from $to [sta::time_sta_ui [$path slack]]]
            if {![string match u_lane$n/* $inside] || [string match u_lane$n/* $outside]} {
                fail "$line does not cross the boundary"
            } else {
                pass $line
            }
        }
    }

} message]} {
    fail "flat timing could not run: $message"
}

verdict flat_timing
