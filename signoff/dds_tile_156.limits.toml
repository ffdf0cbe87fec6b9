kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at 58% utilization, twice as tall as wide (504.96 x 1,005.48 um at the first RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 508000
