# ============================================================================
# set_rc.tcl : platform RC, clock wires as one layer
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires take one layer's RC instead of the platform's 51 ohm/um, M5
# (19 ohm/um) by default, where the lane's tree runs. The top sets M7,
# because M5's figures put its routed clock arrivals up to 64 ps early (run
# record top-route).
set clock_layer [expr {[info exists ::env(SOVA_CLOCK_WIRE_LAYER)] ? $::env(SOVA_CLOCK_WIRE_LAYER) : "M5"}]
set_wire_rc -clock -layer $clock_layer
