# ============================================================================
# layout_units.tcl : placed cells of a level, sorted into units
# ============================================================================

# Unit rules per level: name, colour, legend and instance name patterns.
# The first rule that matches wins, so the clock tree comes first to take
# the clock gates' clones inside the units. Unmatched cells are "other".
set rules(sova_top) {
    {clock #e15759 "clock tree, ICG clones"
        clkbuf_* clkload* balance_* clock_root* sram_clock_* lane_cross_* lane_pin_clock_* offset_* *delaybuf_* *_clone*}
    {lane #c9d3e6 "u_lane0..3, hardened" u_lane?}
    {lane_if #f28e2b "u_lane_if0..3" u_lane_if?/*}
    {bank_ram #59a14f "u_core bank RAMs" {u_core/g_bank\[*\].u_bank/u_ram/u_ram}}
    {delay_ram #edc948 "u_core delay-line RAMs" {u_core/g_lane\[*\].u_delay_line/u_ram/u_ram}}
    {core #4e79a7 "u_core, cclk core" u_core/* u_core_rst_sync/* u_host_rst_core_sync/*}
    {host #b07aa1 "host side: u_host_bridge, u_ahb_slave, u_cfg_arbiter"
        u_host_bridge/* u_ahb_slave/* u_cfg_arbiter/* u_host_rst_sync/* u_core_rst_host_sync/*
        u_lane?_rst_host_sync/* u_irq_sync/*}
}
set rules(sova_lane) {
    {clock #e15759 "clock tree, ICG clones"
        clkbuf_* clkload* offset_* *delaybuf_* *_clone*}
    {slice0 #4e79a7 "g_slice[0].u_slice" {g_slice\[0\].u_slice/*}}
    {slice1 #76b7b2 "g_slice[1].u_slice" {g_slice\[1\].u_slice/*}}
    {slice2 #59a14f "g_slice[2].u_slice" {g_slice\[2\].u_slice/*}}
    {slice3 #edc948 "g_slice[3].u_slice" {g_slice\[3\].u_slice/*}}
    {distributor #f28e2b "u_distributor" u_distributor/*}
    {collector #b07aa1 "u_collector" u_collector/*}
    {map #9c755f "u_map" u_map/*}
    {config #ff9da7 "u_config" u_config/*}
    {tap #17becf "u_tap" u_tap/*}
}
set other_colour #bab0ac
set other_legend "other: hold, repair, scan buffers"

foreach name {PICTURE_DB PICTURE_UNITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "layout_units: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(PICTURE_DB)]} {
    puts stderr "layout_units: no database $::env(PICTURE_DB)"
    exit 1
}
if {[catch {read_db $::env(PICTURE_DB)} message]} {
    puts stderr "layout_units: cannot read $::env(PICTURE_DB): $message"
    exit 1
}

set block [ord::get_db_block]
set level [$block getName]
if {![info exists rules($level)]} {
    puts stderr "layout_units: no unit rules for level $level"
    exit 1
}

# Text file for layout_picture.py
set units [open $::env(PICTURE_UNITS) w]

# Outlines and units
set microns [expr {double([$block getDefUnits])}]
foreach {kind area} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $units [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$area xMin] / $microns}] [expr {[$area yMin] / $microns}] \
        [expr {[$area xMax] / $microns}] [expr {[$area yMax] / $microns}]]
}
foreach rule $rules($level) {
    puts $units "unit [join [lrange $rule 0 2]]"
}
puts $units "unit other $other_colour $other_legend"

# Cells
array set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
            || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }

    # Names keep the netlist's escapes (g_slice\[0\].u_slice/...)
    set name [string map {\\ {}} [$inst getName]]
    set found other
    foreach rule $rules($level) {
        foreach pattern [lrange $rule 3 end] {
            if {[string match $pattern $name]} {
                set found [lindex $rule 0]
                break
            }
        }
        if {$found ne "other"} {
            break
        }
    }

    set box [$inst getBBox]
    set line [format "%s %.3f %.3f %.3f %.3f" $found \
        [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
        [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
    if {[$master isBlock]} {
        puts $units "macro $line $name"
    } else {
        puts $units "cell $line"
    }
    incr counts($found)
}
close $units

foreach unit [concat [lmap rule $rules($level) {lindex $rule 0}] other] {
    puts [format "layout_units: %-12s %7d" $unit [expr {[info exists counts($unit)] ? $counts($unit) : 0}]]
}
if {[array size counts] == 0} {
    puts stderr "layout_units: no placed cells in $level"
    exit 1
}
exit 0
