# Mildura-LDEC sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# planned size is about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
# 3% at 1.25 times sustained decode power; static drop is linear in current
ir_drop_pct = 2.4

[power]
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# longest bound on a crossing between the asynchronous clocks
max_delay_ns = 0.943

# clocks: scan shift runs clk and ring_clk at 100 MHz from the tester
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "bist"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "capture", "bist"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.028]

# port budgets, as a share of each port's own clock period
[[timing.port]]
name      = "llr_in_*"
modes     = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 65.0]

[[timing.port]]
name       = "llr_out_*"
modes      = ["func", "shift", "capture", "bist"]
output_pct = [0.0, 45.0]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name       = "ring_out_*"
modes      = ["func", "shift", "capture", "bist"]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = "tap_*"
modes      = ["func", "shift", "capture", "bist"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# drive and load at every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput: 4 engines at 24 bits per 32 cycles, 3.18 Gb/s at 943 ps
[[goal]]
figure = "bench_throughput_mbps"
min    = 3180

# latency from a codeword's input beat to its output beat
[[goal]]
figure = "bench_latency_max_cycles"
max    = 96

# outline frozen with the RTL: die 131.220 x 209.952 um (1.6 : 1) at 53% utilization
[[goal]]
figure = "die_area_um2"
min    = 27540
max    = 27560
