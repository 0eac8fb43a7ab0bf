# Enns-CLU link-group partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Outline fixed at RTL freeze: 3923.52 x 714.42 um, 62% utilization with every flop as its scan flop
[[goal]]
figure = "die_area_um2"
max = 2803100
