# Convolution engine top level: specification limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.075, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.075, 0.075]

# Port budgets by interface
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Throughput and the fixed latency slot
[[goal]]
figure = "bench_head_cycles"
max = 512

[[goal]]
figure = "bench_min_latency_min"
min = 800

[[goal]]
figure = "bench_max_latency_max"
max = 800

[[goal]]
figure = "bench_tail_cmac_pct"
min = 90

# Outline at 53% starting utilization: 40,920 um2 of cells and macros at the
# floorplan stage, about 77,200 um2 of core, about 441 x 176 um at 2.5:1
[[goal]]
figure = "die_area_um2"
max = 78000
