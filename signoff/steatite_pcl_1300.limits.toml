# limits of the specification for the 1.3 GHz speed grade of the receive classifier, one flat level;
# function, ports, latency and outline are those of release 1.1
kind = "block"
kit = "asap7"
cells = 64000   # ceiling: twice the 32,600 synthesized cells of release 1.1's function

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

# clocks by name in every mode, named entries ahead of the catch-all; only core_clk is faster
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 0.7692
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
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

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
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput: one lookup per core cycle, printed by the workload run
[[goal]]
figure = "bench_lookup_rate_gps"
min = 1.3

# latency: release 1.1's 13 core cycles in every run, so the grade replaces it without change in the parent
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "bench_min_latency_cycles"
min = 13

# outline and pins of release 1.0: 178.686 x 285.930 um (1.6:1)
[[goal]]
figure = "die_area_um2"
min = 51080
max = 51100
