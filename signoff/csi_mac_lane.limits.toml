kind = "block"
kit = "asap7"
cells = 20000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"

[power]
corner = "SS"
