# ATS interleaved regulator, top level, 1.25 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks. The divided AXI4-Lite clock comes first, so that no catch-all entry binds it.
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, by interface: the 1.19 GHz grade's shares of the period
[[timing.port]]
name = ["arr*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rel*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["drop*"]
modes = ["func"]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tod*"]
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: tester timing at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput of the sustained workload, and the successor release latency
[[goal]]
figure = "bench_throughput_pct"
min = 99.0

[[goal]]
figure = "bench_max_successor_latency_cycles"
max = 7

# Outline fixed at RTL freeze: die 667.872 x 225.180 um, about 3:1 with the long edge south
[[goal]]
figure = "die_area_um2"
max = 150400

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.8
max = 3.2
