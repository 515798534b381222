# paxton-sova lane partition: limits from the specification

kind  = "block"
kit   = "asap7"
# Planned size corrected at first synthesis: 81,657 cells at D = 8, the
# smallest legal depth; the ceiling is twice that.
cells = 164000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Lane clock by mode
[[timing.clock]]
name           = ["lclk"]
modes          = ["func"]
period_ns      = 0.8886
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["lclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Testbench workload figures
[[goal]]
figure = "bench_llr_per_cycle"
min    = 6.0

[[goal]]
figure = "bench_max_llr_latency_cycles"
max    = 190

# Outline at RTL freeze: 165.456 x 138.78 um, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 22962
