# AAU slice partition limits

kind = "block"
kit = "asap7"

# twice the 22,000 estimate
cells = 44000

# IR drop share inside the slice; the top grid takes the other 2.0% of the 3%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.5

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
