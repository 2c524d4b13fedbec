# ULSYNC sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the 31,000-instance estimate for two fit lanes
cells = 62000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip's power distribution
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift clocks at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Tone ingress, west edge
[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 3.0]

# Results, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.4]

# AHB-Lite and interrupt, north edge
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Fabric reset, released synchronously as HRESETn
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 5.0]

# Completion of an 18-user response
[[goal]]
figure = "bench_completion_cycles"
max = 3000

# Outline fixed at RTL freeze: 2,736.72 x 1,368.36 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3744819
