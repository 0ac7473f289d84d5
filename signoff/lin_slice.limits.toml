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

# OUTLINE
# The slice's outline at 52% starting utilisation, fixed at RTL freeze. No power.macro_mw
# entry: the SRAM's Liberty view already gives 5.52 mW under the workload, above the 3 mW
# per SRAM that the drop is specified at, and an entry would be added to it.
[[goal]]
figure = "die_area_um2"
max = 8800
