# ============================================================================
# view_common.tcl : Liberty files and parasitics of the views
# ============================================================================

source [file join [file dirname [info script]] liberty_ungated.tcl]

# The flow's kit files at SS, TT or FF for every Vt it uses, the SRAMs' one
# typical view and, for the top, the lane's own view of that corner. The SEQ
# libraries are copies whose clock gates pass the clock as sign-off times
# them (liberty_ungated.tcl): read the files, then call ungated_done.
proc view_libraries {level corner lane_views} {
    if {$corner ni {SS TT FF}} {
        error "unknown corner $corner"
    }
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach vt {L R SL} {
            set found [glob -nocomplain $kit/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${stamp}.lib*]
            if {[llength $found] != 1} {
                error "no single $family ${vt}VT $corner library in $kit"
            }
            lappend files [lindex $found 0]
        }
    }
    if {$level eq "sova_top"} {
        lappend files $kit/fakeram_256x64.lib $kit/fakeregfile_128x64.lib
        lappend files $lane_views/sova_lane_$corner.lib
    }
    foreach file $files {
        if {![file isfile $file] || [file size $file] == 0} {
            error "$file is missing or empty"
        }
    }
    set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    return [ungated_libraries $files $scratch]
}

# Flow corner names against sign-off's
proc view_flow_corner {corner} {
    return [dict get {SS slow TT typical FF fast} $corner]
}

# Drivers with loads whose net has no parasitics
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found [0-9]+ } $name]} {
            continue
        }

        # A port names its net. The tree's dummy loads drive no net.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                lappend missing $name
                continue
            }
        } else {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} {
                continue
            }
        }
        if {[get_pins -quiet -of_objects $net -filter "direction==input"] ne ""} {
            lappend missing $name
        }
    }
    return $missing
}
