# ============================================================================
# bad_cells.tcl : database over both cell-share limits
# ============================================================================

# Two cells in five become their SLVT twins, and unconnected buffers named
# holdN, as repair_timing names its hold buffers, add a tenth of the logic
# area.

read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SLVT twins
set logic {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] eq "CORE"} {
        lappend logic $inst
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
}
set swapped 0
set wanted [expr {int(0.4 * [llength $logic])}]
foreach inst $logic {
    if {$swapped >= $wanted} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_(R|L)$} $name _SL twin]} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}

# Hold buffers
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set size [expr {double([$buffer getWidth]) * [$buffer getHeight] / $micron / $micron}]
set count [expr {int(ceil(0.1 * $area / $size))}]
for {set k 1} {$k <= $count} {incr k} {
    odb::dbInst_create $block $buffer hold$k
}

puts "bad_cells: $swapped cells swapped to SLVT, $count hold buffers added"
write_db $::env(CASE_OUT)
