# ============================================================================
# clock_eco.tcl : cclk balanced by Vt swaps on extracted wires
# ============================================================================

# The tree stage balances cclk on placement estimates, and routing moved
# both ends past the margins (run records make-signoff and top-cts). Clock
# cells whose whole cone is late move to a faster Vt, and those whose whole
# cone is early to a slower one. A Vt swap keeps the footprint and pins, so
# the placement and wires stand.

suppress_message STA 1212
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
# The routed top, joined to its supplies as the flow's final report joins it
read_db $::env(RESULTS_DIR)/6_1_fill.odb
global_connect
source $::env(LAYER_PARASITICS_FILE)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SOVA_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SOVA_ECO_DIR)/eco_before.spef

# Clock check limits, ps, judged as the clock check judges them, under the
# SDC's 5% late derate
set insertion_limit 350.0
set skew_limit      80.0
set margin          $::env(SOVA_CLOCK_ECO_MARGIN)
set late_cut   [expr {$insertion_limit - $margin}]
set early_cut  [expr {$late_cut - $skew_limit + 2 * $margin}]
set shared_cut [expr {$early_cut + 2 * $margin}]

set report [open $::env(REPORTS_DIR)/6_eco_clock.rpt w]
proc note {text} {
    puts "clock_eco: $text"
    puts $::report $text
}

# ----------------------------------------------------------------------------
# Scheduled groups of cclk
# ----------------------------------------------------------------------------

# Only the last field (the quoted path) may hold a comma, so a plain split
# serves.
set groups {}
set handle [open $::env(SOVA_FLOW_DIR)/skew_schedule.csv]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line ,] level group clock pins planned
    if {$level eq "sova_top" && $clock eq "cclk"} {
        lappend groups [list $pins $planned]
    }
}
close $handle
if {[llength $groups] == 0} {
    error "clock_eco: no cclk group in the skew schedule"
}

proc planned_offset {pin} {
    foreach entry $::groups {
        lassign $entry patterns planned
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return $planned
            }
        }
    }
    return 0.0
}

# ----------------------------------------------------------------------------
# Arrivals and clock paths
# ----------------------------------------------------------------------------

# Sink arrivals less planned offsets
proc sink_arrivals {} {
    set clock  [get_clocks cclk]
    set origin [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
    set sinks {}
    foreach {edge transition} {rise_clock rise fall_clock fall} {
        foreach pin [all_registers -$edge $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "sova_lane"} {
                continue
            }
            set name [get_full_name $pin]
            set time [expr {[get_property $pin arrival_max_$transition] - $origin}]
            lappend sinks [list $name [expr {$time - [planned_offset $name]}]]
        }
    }
    return $sinks
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
            return $pin
        }
    }
    return ""
}

# Clock cells up to the port
proc path_cells {pin_name} {
    set cells {}
    set pin [get_pins $pin_name]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            return $cells
        }
        set cell [get_cells -of_objects $driver]
        lappend cells [get_full_name $cell]
        set pin [clock_input $cell]
        if {$pin eq ""} {
            return $cells
        }
    }
    error "clock_eco: clock path of $pin_name is longer than 64 cells"
}

proc figures {sinks} {
    set times [lmap sink $sinks {lindex $sink 1}]
    set early [tcl::mathfunc::min {*}$times]
    set late  [tcl::mathfunc::max {*}$times]
    return [list $late [expr {$late - $early}] $early]
}

proc faster {vt} {
    return [dict get {R L L SL SL SL} $vt]
}

proc slower {vt} {
    return [dict get {SL L L R R R} $vt]
}

proc swap_vt {cell vt} {
    set master [get_property [get_cells $cell] ref_name]
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" target
    set library_cell [lindex [get_lib_cells -quiet */$target] 0]
    if {$library_cell eq ""} {
        note "  $cell: no $target"
        return 0
    }
    replace_cell [get_cells $cell] $library_cell
    note "  $cell $master -> $target"
    return 1
}

# ----------------------------------------------------------------------------
# Rounds of swaps
# ----------------------------------------------------------------------------

note [format "cuts: late %.1f ps, early %.1f ps, shared %.1f ps" $late_cut $early_cut $shared_cut]
set sinks [sink_arrivals]
if {[llength $sinks] == 0} {
    error "clock_eco: cclk reaches no sink"
}
lassign [figures $sinks] late skew early
note [format "before: insertion %.1f ps, skew %.1f ps, earliest %.1f ps (%d sinks)" \
    $late $skew $early [llength $sinks]]

for {set round 1} {$round <= 4} {incr round} {
    array unset cone_early
    array unset cone_late
    foreach sink $sinks {
        lassign $sink pin time
        foreach cell [path_cells $pin] {
            if {![info exists cone_early($cell)] || $time < $cone_early($cell)} {
                set cone_early($cell) $time
            }
            if {![info exists cone_late($cell)] || $time > $cone_late($cell)} {
                set cone_late($cell) $time
            }
        }
    }
    set swaps 0
    foreach cell [lsort [array names cone_early]] {
        set master [get_property [get_cells $cell] ref_name]
        if {![regexp {^(BUF|INV|ICG).*_ASAP7_75t_(SL|L|R)$} $master -> kind vt]} {
            continue
        }
        # A late cell whose cone starts after the shared cut stays clear of the
        # early end, so it moves faster too
        if {$cone_early($cell) >= $late_cut
            || ($cone_late($cell) >= $late_cut && $cone_early($cell) >= $shared_cut)} {
            if {$vt ne "SL"} {
                incr swaps [swap_vt $cell [faster $vt]]
            }
        } elseif {$cone_late($cell) <= $early_cut && $vt ne "R"} {
            incr swaps [swap_vt $cell [slower $vt]]
        }
    }
    set sinks [sink_arrivals]
    lassign [figures $sinks] late skew early
    note [format "round %d: %d swaps, insertion %.1f ps, skew %.1f ps, earliest %.1f ps" \
        $round $swaps $late $skew $early]
    if {$swaps == 0} {
        break
    }
}
close $report

write_db $::env(SOVA_ECO_DIR)/6_clock.odb
puts "clock_eco: wrote $::env(SOVA_ECO_DIR)/6_clock.odb"
