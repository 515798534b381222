# ============================================================================
# sova_top.sdc : top-level constraints, func and shift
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
    error "sova_top.sdc: unknown mode $mode"
}

set lanes {0 1 2 3}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period [dict get {
    func  {lclk 888.6   cclk 1000.0  hclk 4000.0}
    shift {lclk 10000.0 cclk 10000.0 hclk 10000.0}
} $mode]

foreach n $lanes {
    create_clock -name lclk$n -period [dict get $period lclk] [get_ports lclk$n]
    set_clock_uncertainty -setup 25 [get_clocks lclk$n]
    set_clock_uncertainty -hold 8 [get_clocks lclk$n]
}

create_clock -name cclk -period [dict get $period cclk] [get_ports cclk]
set_clock_uncertainty -setup 30 [get_clocks cclk]
set_clock_uncertainty -hold 8 [get_clocks cclk]

create_clock -name hclk -period [dict get $period hclk] [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# The lane's views read its minimum clock-to-output delay 3 to 6.5 ps later
# than flat timing of the same layouts at FF (run record top-route). The
# flow repairs hold against flat timing's figure, so it times the lane's
# arcs 3% earlier than the rest (SOVA_LANE_EARLY_DERATE).
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]
    && [info exists ::env(SOVA_LANE_EARLY_DERATE)]} {
    set_timing_derate -early -cell_delay $::env(SOVA_LANE_EARLY_DERATE) [get_lib_cells */sova_lane]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Flat timing links the lanes as logic, and the mean arrival would then count
# their registers, up to 30 ps earlier than the top's own on lclkN. The
# budgets count from the top's registers alone (specification, section 11.2),
# so a flat run (::sova_flat) leaves the lanes' registers out of the mean.
proc port_reference {clock} {
    if {![info exists ::sova_flat] || !$::sova_flat} {
        return [at_mean_arrival $clock]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    set times {}
    dict for {pin corners} $pins {
        if {[regexp {^u_lane[0-9]+/} [sta::get_full_name $pin]]} {
            dict unset pins $pin
            continue
        }
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set best ""
    dict for {pin corners} $pins {
        set off 0
        dict for {corner time} $corners {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off $pin]
        }
    }
    return [list -clock $name -reference_pin [lindex $best 1]]
}

# Scan ports and scan_en share one budget per mode. In func the shift paths
# are still timed through SI, so the budget leaves the lane its own share.
set scan_budget [dict get {func 100 shift 2500} $mode]

# Lane interfaces on lclkN
foreach n $lanes {
    set outside [port_reference lclk$n]
    set samples [get_ports "smp${n}_*"]
    set llrs    [get_ports "llr${n}_*"]
    set_input_delay  {*}$outside -max 400 $samples
    set_input_delay  {*}$outside -min 0 $samples
    set_output_delay {*}$outside -max 445 $llrs
    set_output_delay {*}$outside -min 0   $llrs
    for {set bit [expr {4 * $n}]} {$bit < 4 * $n + 4} {incr bit} {
        set_input_delay  {*}$outside -max $scan_budget [get_ports "scan_lane_in\[$bit\]"]
        set_input_delay  {*}$outside -min 0            [get_ports "scan_lane_in\[$bit\]"]
        set_output_delay {*}$outside -max $scan_budget [get_ports "scan_lane_out\[$bit\]"]
        set_output_delay {*}$outside -min 0            [get_ports "scan_lane_out\[$bit\]"]
    }
}

# FEC decisions and core chains on cclk
set outside [port_reference cclk]
set fec [get_ports {fec_dec[*] fec_valid}]
set_input_delay  {*}$outside -max 500 $fec
set_input_delay  {*}$outside -min 0 $fec
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_core_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_core_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_core_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_core_out[*]}]

# AHB-Lite slave and host chain on hclk
set outside [port_reference hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$outside -max 2200 $ahb_inputs
set_input_delay  {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_host_in]
set_input_delay  {*}$outside -min 0            [get_ports scan_host_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_host_out]
set_output_delay {*}$outside -min 0            [get_ports scan_host_out]

# scan_en reaches registers of every clock
set clocks {lclk0 lclk1 lclk2 lclk3 cclk hclk}
set add {}
foreach clock $clocks {
    set outside [port_reference $clock]
    set_input_delay {*}$outside -max $scan_budget {*}$add [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
    set add -add_delay
}

# Only the flow times scan_en, since sign-off holds it per mode. Its delay
# on one clock reaching registers of another is an artefact of giving it
# every clock, so each such pair is cut.
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]} {
    # scan_en settles between test phases, and in shift it has 10 ns. The
    # flow times it at func periods, so its tree spanning the die gets four
    # cycles (3.55 ns on lclk), still tighter than shift.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    # Hold stays on the launch edge
    set_multicycle_path -hold 3 -from [get_ports scan_en]
    foreach from $clocks {
        foreach to $clocks {
            if {$from ne $to} {
                # scan_en budget of one clock, capture on another
                set_false_path -from [get_clocks $from] -through [get_ports scan_en] -to [get_clocks $to]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Each crossing is bounded by the shorter period of its two clocks, so a
# synchronizer or Gray pointer sees at most one cycle of skew. The clocks are
# asynchronous, so a hold check across them has no meaning.
# Tap FIFOs and configuration channels join each lane to the core, the host
# bridge joins the core to the host, and HOST_STATUS takes each lane's reset
# state into hclk.
set crossings {}
foreach n $lanes {
    lappend crossings [list lclk$n cclk] [list cclk lclk$n] [list lclk$n hclk]
}
lappend crossings {cclk hclk} {hclk cclk}

foreach pair $crossings {
    lassign $pair from to
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    # Crossing bounded by the shorter period
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# A reset pin asserts its synchronizers, and those of the interfaces on other
# clocks, without a clock. Each pin still counts from its own domain's clock,
# and the bound is the shortest period in the design, so that assertion lands
# within one cycle of any domain.
set reset_domains {lrst0_n lclk0 lrst1_n lclk1 lrst2_n lclk2 lrst3_n lclk3 crst_n cclk hrst_n hclk}
dict for {pin clock} $reset_domains {
    set outside [port_reference $clock]
    set_input_delay {*}$outside -max 0 [get_ports $pin]
    set_input_delay {*}$outside -min 0 [get_ports $pin]
}

set resets [get_ports [dict keys $reset_domains]]
set reset_bound [expr {min([dict get $period lclk], [dict get $period cclk])}]
# Reset assertion bounded by the shortest period
set_max_delay $reset_bound -ignore_clock_latency -from $resets
# No hold check on an asynchronous reset pin
set_false_path -hold -from $resets
