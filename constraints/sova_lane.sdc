# ============================================================================
# sova_lane.sdc : lane partition constraints, func and shift
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "sova_lane.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set lclk_period [dict get {func 888.6 shift 10000.0} $mode]

create_clock -name lclk -period $lclk_period [get_ports lclk]
set_clock_uncertainty -setup 25 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Held per mode only at sign-off. The flow leaves scan_en free, so one run
# repairs the shift paths for hold as well as the functional ones.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is 1 in shift and 0 in func
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

# The lane's abstract is written without the driver, which write_timing_model
# would fold into every arc, and without derates, which the top applies.
set abstract [expr {[info exists ::lane_abstract] && $::lane_abstract}]

if {!$abstract} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on lclk
# ----------------------------------------------------------------------------

# Every port meets a register of the top placed at the lane's edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival lclk]

set lane_inputs  [all_inputs -no_clocks]
set lane_outputs [all_outputs]

set_input_delay  {*}$outside -max 250 $lane_inputs
set_input_delay  {*}$outside -min 0   $lane_inputs
set_output_delay {*}$outside -max 250 $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs
