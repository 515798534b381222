# paxton-sova lane partition: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 52000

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
