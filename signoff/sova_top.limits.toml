# paxton-sova top level: limits from the specification

kind  = "block"
kit   = "asap7"
# Planned size corrected at first synthesis: about 30,000 cells; the
# ceiling is twice that.
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeregfile_128x64 = 2.5

# Clocks, functional mode
[[timing.clock]]
name           = ["lclk*"]
modes          = ["func"]
period_ns      = 0.8886
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["cclk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.100]

# Clocks, scan shift mode
[[timing.clock]]
name           = ["lclk*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["cclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

# Port budgets, functional mode
[[timing.port]]
name     = ["smp*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["llr*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name     = ["fec_*"]
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Testbench workload figures
[[goal]]
figure = "bench_llr_per_cycle"
min    = 6.0

[[goal]]
figure = "bench_max_llr_latency_cycles"
max    = 190

# Outline at RTL freeze: 698.544 x 284.58 um (2.45:1), 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 198792
