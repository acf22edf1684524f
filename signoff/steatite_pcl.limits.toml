# limits of the specification for the receive classifier, one flat level
kind = "block"
kit = "asap7"
cells = 64000   # ceiling: twice the 32,000 synthesized cells measured at 24 ternary entries

# targets at SS, 0.63 V, 100 C; hold also at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# signal layers M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# clocks by name in every mode, named entries ahead of the catch-all
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

# four 200 MHz group clocks divided from test_clk, a quarter period apart
[[timing.clock]]
name = ["shift_clk*"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.025]

# port budgets: key and result at 65% of the core period
[[timing.port]]
name = ["key_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["test_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# in the scan modes every other port is held to the scan budget
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput: one lookup per core cycle, printed by the workload run
[[goal]]
figure = "bench_lookup_rate_gps"
min = 1.2

# latency: at most 20 core cycles, and the same in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 20

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline fixed at RTL freeze: 178.686 x 285.930 um (1.6:1), sized for 46% utilization
[[goal]]
figure = "die_area_um2"
min = 51080
max = 51100
