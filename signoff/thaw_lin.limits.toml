kind = "block"
kit = "asap7"
cells = 24000                       # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "dout_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# OUTLINE
# Eight slice outlines in a row, channels of at most 12 um, and the strips and west block.
[[goal]]
figure = "die_area_um2"
max = 100000
