# ============================================================================
# top_pdn.tcl : top power grid to M7, lane and SRAM grids
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# V6 cuts are 32 nm with 45 nm spacing in the deck, where pdngen's arrays
# keep 34 nm, so every M6 to M7 connection gets a 78 nm cut pitch.
set v6_pitch {0.078 0.078}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
               $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# ----------------------------------------------------------------------------
# Standard cells, M7 straps as supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch

# ----------------------------------------------------------------------------
# SRAMs, M4 pins under M5 straps
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Lanes, M6 pins under M7 straps
# ----------------------------------------------------------------------------

# The core grid stops at this halo, half a row deep north and south, so
# that the M5 straps reach the VSS rail at the rows' edge. With the rows'
# halo that rail had no via along the lanes.
set lane_halo [list $::env(MACRO_ROWS_HALO_X) 0.27 $::env(MACRO_ROWS_HALO_X) 0.27]
define_pdn_grid -name lane -macro -cells sova_lane -voltage_domains CORE -halo $lane_halo
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $v6_pitch
