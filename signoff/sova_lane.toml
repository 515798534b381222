# ============================================================================
# sova_lane.toml : lane partition sign-off configuration
# ============================================================================

include = "signoff/sova_lane.limits.toml"
design  = "designs/sova_lane.json"

[files]
synth = "build/flow/sova_lane/synth.v"
odb   = "build/flow/sova_lane/final.odb"
gds   = "build/flow/sova_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sova_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sova_lane.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

# ----------------------------------------------------------------------------
# Memories of the testbench
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
