# ============================================================================
# lane_abstract.tcl : lane LEF and one corner's Liberty
# ============================================================================

# Each session loads one corner, because with both loaded the fast view
# would get the slow clock-to-output and hide hold misses at the top.
set corner $::env(SOVA_ABSTRACT_CORNER)
set views  $::env(SOVA_ABSTRACT_DIR)
set stem   $::env(SOVA_ABSTRACT_SOURCE)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stem.odb

set ::lane_abstract 1
read_sdc $::env(SOVA_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Propagated clocks after placement
if {$stem ne "3_place"} {
    set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name sova_lane_$corner -cell_name sova_lane $views/sova_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/sova_lane.lef
puts "Lane views from $stem at $corner in $views"
