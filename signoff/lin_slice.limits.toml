kind = "block"
kit = "asap7"
cells = 44000                       # twice the slice estimate of 22,000

[limits]
ir_drop_pct = 1.0                   # the slice's share of the 3% per rail

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # assumed SRAM power at 1 GHz
