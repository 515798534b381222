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
# Port budgets toward the top's interface registers
# ----------------------------------------------------------------------------

# Every lane port starts or ends at a register of the top placed at the
# lane's edge, so each side keeps 250 ps of the 888.6 ps cycle.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]",
          "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]",
          "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]",
          "cfg_rdata[31]"]
reason = "no lane register field is above bit 15; the port keeps the width of the register bus and the top does not read these bits"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
          "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
          "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
          "cfg_wdata[31]"]
reason = "no lane register field is above bit 15, so the upper half of the register bus is not written; the port keeps the bus width of the top's configuration channel"
