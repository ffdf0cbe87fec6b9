kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 4.16]
output_ns = [0.0, 4.16]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

[[goal]]
figure = "bench_link_cycles_per_message"
max = 7.0

[[goal]]
figure = "bench_event_latency_cycles"
max = 12

[[goal]]
figure = "bench_event_latency_spread_cycles"
max = 0

# Outline of the 512-segment derivative: release 2.0's top (2,207.52 x 1,617.84 um)
# with each of its two SRAM rows 72.56 um taller (RM_IHPSG13_1P_512x64 against 256x64)
[[goal]]
figure = "die_area_um2"
max = 3900000
