# Enns-CLU top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.25

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Port budgets in functional mode
[[timing.port]]
name = "link_*"
modes = ["func"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# The uplink outputs count from the clock edge at the clk pin, with the clock insertion inside the 65%: the
# serializer at the far die edge leaves room for little more than clock insertion and one flop.
[[timing.port]]
name = "up_valid"
modes = ["func"]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"

[[timing.port]]
name = "up_data*"
modes = ["func"]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"

# up_ready comes from the same serializer that captures up_data, so it counts from the same edge at the clk pin.
[[timing.port]]
name = "up_ready"
modes = ["func"]
input_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"

[[timing.port]]
name = "up_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Port budgets in scan shift. The uplink outputs count from the clk pin here too.
[[timing.port]]
name = "up_valid"
modes = ["shift"]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"

[[timing.port]]
name = "up_data*"
modes = ["shift"]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and die allocation
[[goal]]
figure = "bench_uplink_clusters_per_cycle"
min = 1.95

[[goal]]
figure = "bench_link_clusters_per_cycle"
min = 0.5

[[goal]]
figure = "die_area_um2"
max = 7000000
