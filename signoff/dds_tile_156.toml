# The 156.25 MHz grade (6.4 ns): the layout that the flow builds by default,
# judged under that grade's locked limits. signoff/dds_tile.toml judges the
# same layout at 133.33 MHz. The project's own checks and their faults are
# listed there once; they judge both grades (README, Checks).
include = ["signoff/dds_tile_156.limits.toml", "signoff/power/$power_run.toml"]
design = "designs/dds_tile_156.json"

# The bench's run whose activity gives power, as signoff/power/NAME.toml
# states it (-D power_run=NAME)
[vars]
power_run = "workload"

[files]
synth = "build/dds_tile/synth/synth.v"
def = "build/dds_tile/final/final.def"
gds = "build/dds_tile/final/final.gds"

# The tile is tested where it stands, in the top's bench, which needs the
# top's SRAM model.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dds_tile.sdc"]
vars = { core_period = "6.4" }

[[mode]]
name = "shift"
sdc = ["constraints/dds_tile.shift.sdc"]
vars = { core_period = "6.4" }

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only bypasses the top's reset synchronizers, and the tile holds none; the pin stays so that the tile's LEF and pins are unchanged"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "chain_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "chain_out*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "dac_data*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "status*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "position*"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Chain words straight into the tile reach queue states that the ramp
# players reach seldom or never, such as an arrival at the edge where the
# head fires and the overflow of the segment queue.
[[extra_bench]]
top = "dds_tile_tb"
files = ["tb/tile/dds_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=queues", "+test=queues +verilator+rand+reset+2 +verilator+seed+3"]

# RELEASE 2.0 GOALS AT 6.4 NS
# Power on the workload run: release 1.6's 9.81 mW (its sign-off run at
# 5de3ce6) times 156.25/133.33, with 5% more.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 12.07

# Release 1.6's outline, 487.68 x 967.68 um, grown north by one row of
# 3.78 um to 487.68 x 971.46 um, which keeps every pin (runs/speed-grade-156.rst).
[[goal]]
figure = "die_area_um2"
min = 473761
max = 473762

# Margins at every corner and mode as sign-off measures them.
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.040
