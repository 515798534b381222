# ============================================================================
# sova_top.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/sova_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/sova_top/synth.v"
odb   = "build/flow/sova_top/final.odb"
gds   = "build/flow/sova_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sova_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sova_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the implementation
# ----------------------------------------------------------------------------

# Scan ports meet a tester's flops; in func they carry a tenth of a cycle.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# In shift the functional budgets stand as in func.
[[timing.port]]
name     = ["smp*"]
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["llr*"]
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name     = ["fec_*"]
modes    = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_lane_in*", "scan_lane_out*", "scan_core_in*", "scan_core_out*", "scan_host_in", "scan_host_out"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "sova_lane"
lef  = "build/flow/sova_lane/abstract/sova_lane.lef"
gds  = "build/flow/sova_lane/final.gds"
lib  = { slow = "build/flow/sova_lane/abstract/sova_lane_slow.lib", typical = "build/flow/sova_lane/abstract/sova_lane_typical.lib", fast = "build/flow/sova_lane/abstract/sova_lane_fast.lib" }
