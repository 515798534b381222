# ============================================================================
# set_rc.tcl : platform RC, clock wires as M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5 (19).
set_wire_rc -clock -layer M5
