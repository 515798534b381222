# ============================================================================
# sdc_check.tcl : SDC read afresh against the netlist, per mode
# ============================================================================

# Messages for unmatched objects
set ::nothing_ids {STA-0349 STA-0351 STA-0354 STA-0361 STA-0363 STA-0366
                   STA-0440 STA-0453 STA-0471 STA-0472 STA-0473}

proc grep_ids {text ids} {
    set found {}
    foreach line [split $text \n] {
        foreach id $ids {
            if {[string first $id $line] >= 0} {
                lappend found [string trim $line]
            }
        }
    }
    return $found
}

# Unmatched names and check_setup findings of one mode. Mode "flow" reads
# the SDC as the flow does, with scan_en left free.
proc sdc_misses {sdc mode} {
    if {$mode ne "flow"} {
        set ::SIGNOFF_MODE $mode
    }
    utl::redirectStringBegin
    set status [catch {read_sdc $sdc} message]
    check_setup -verbose
    set text [utl::redirectStringEnd]
    unset -nocomplain ::SIGNOFF_MODE

    set misses {}
    if {$status} {
        lappend misses "read_sdc: $message"
    }
    foreach line [grep_ids $text $::nothing_ids] {
        lappend misses $line
    }

    # OpenSTA passes no clock through an ICG whose SE is held at 1, so in
    # shift the registers behind the gates are untimed here, though sign-off
    # times them. Those endpoints are counted apart, and every other finding
    # is a miss.
    set section ""
    set held 0
    set shown 0
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (are|is) [0-9]+ (.*)\.$} $line -> verb what]} {
            set section $what
            if {$what ne "unconstrained endpoints" || $mode ne "shift"} {
                lappend misses $line
            }
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
            if {$section eq "unconstrained endpoints" && $mode eq "shift" && [behind_held_gate $pin]} {
                incr held
            } elseif {$section eq "unconstrained endpoints" && $mode eq "shift"} {
                if {[incr shown] <= 10} {
                    lappend misses "unconstrained endpoint $pin"
                }
            } elseif {[incr shown] <= 5} {
                lappend misses "  $pin"
            }
        }
    }
    if {$mode eq "shift" && $shown > 10} {
        lappend misses "[expr {$shown - 10}] more unconstrained endpoints"
    }
    if {$held > 0} {
        puts "note  $mode: $held endpoints behind clock gates with SE held at 1, untimed by OpenSTA"
    }
    return $misses
}

# Endpoints behind held gates
proc behind_held_gate {pin} {
    set block [ord::get_db_block]
    # odb keeps the brackets of a flattened name escaped
    set name [string map {[ \\[ ] \\]} [file dirname $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Unbounded crossings, idle bounds
proc crossing_misses {} {
    set misses {}
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from eq $to} {
                continue
            }
            set ends [find_timing_paths -from $from -to $to -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] > 0 && ![[lindex $ends 0] is_path_delay]} {
                lappend misses "crossing [get_name $from] to [get_name $to] has no bound, at [get_full_name [[lindex $ends 0] pin]]"
            }
        }
    }

    # Each bound probed for paths
    close [file tempfile path]
    write_sdc -no_timestamp $path
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    file delete $path
    foreach statement [split $text \n] {
        if {[string match "set_max_delay *" $statement]} {
            set probe [string map {set_max_delay probe_max_delay} $statement]
            if {![eval $probe]} {
                lappend misses "bound times no path: [string range $statement 0 160]"
            }
        }
    }
    return $misses
}

proc probe_max_delay {args} {
    set options {}
    while {[llength $args] > 1} {
        set args [lassign $args option]
        if {$option in {-from -to -through}} {
            set args [lassign $args value]
            lappend options $option $value
        }
    }
    set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] > 0 && [[lindex $ends 0] is_path_delay]}]
}
