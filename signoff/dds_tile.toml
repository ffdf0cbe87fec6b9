include = ["signoff/dds_tile.limits.toml", "signoff/power/$power_run.toml"]
design = "designs/dds_tile.json"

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
vars = { core_period = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/dds_tile.shift.sdc"]
vars = { core_period = "7.5" }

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

# RELEASE 2.0 GOALS AT 7.5 NS, RELEASE 1.6'S
# Power on the workload run: release 1.5's 9.81 mW (its sign-off run at
# e4f2b58) with 5% more. The tile has no macros, so its own power is
# power_mw.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 10.30

# Release 1.6's outline, 487.68 x 967.68 um, grown north by one row of
# 3.78 um to 487.68 x 971.46 um, which keeps every pin (runs/speed-grade-156.rst).
[[goal]]
figure = "die_area_um2"
min = 473761
max = 473762

# Margins at every corner and mode as sign-off measures them. Hold leaves
# the top room for the tile's views (review row P3).
[[goal]]
figure = "setup_slack_ns"
min = 0.300

[[goal]]
figure = "hold_slack_ns"
min = 0.040

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "tile_scan_link_cut"
build = "python3 tests/faults/break_scan_link.py dds_tile 1 200"
command = "make THREADS=4 check-scan-shift-dds_tile"
says = "chain 1: scan_out is 0 after"
needs = ["build/dds_tile/final/final.v"]

# Thirty-two delay cells between the scan_en pin and its tree, placed and
# routed in the final database, make scan_en about 20 ns later at the slow
# corner, so that a change at the falling edge misses the next rising edge.
[[fault]]
name = "tile_scan_enable_detour"
build = "make THREADS=4 fault-scan-enable-detour-dds_tile"
fails = "slack:setup/shift/slow_1p08V_125C"
needs = ["build/dds_tile/final/final.odb", "build/dds_tile/final/final.def"]

[[fault]]
name = "tile_pin_off_edge"
build = "python3 tests/faults/lift_tile_pin.py"
command = "make THREADS=4 check-floorplan-dds_tile"
says = "FAIL pin sides: status[0] on no edge"
needs = ["build/dds_tile/synth/synth.v", "build/dds_tile/floorplan.odb", "build/dds_tile/place.odb",
         "build/dds_tile/placed.def"]

[[fault]]
name = "tile_chain_clock_late"
build = "python3 tests/faults/slow_chain_clock.py dds_tile 1 200"
command = "make THREADS=4 check-scan-shift-timed-dds_tile"
says = "chain 1: scan_out is"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final_fast.spef"]

# A gate whose test enable is held low opens only on its own enable, which
# the shifted bits leave off in most cycles. Its bank then holds the unknown
# state it started in.
[[fault]]
name = "tile_gate_test_enable_low"
build = "python3 tests/faults/hold_gate_test_enable.py dds_tile u_update.u_epoch_gate"
command = "make THREADS=4 check-scan-shift-dds_tile"
says = "scan_out is x after"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final_fast.spef"]

[[fault]]
name = "tile_gate_test_enable_low_timed"
build = "python3 tests/faults/hold_gate_test_enable.py dds_tile u_update.u_epoch_gate"
command = "make THREADS=4 check-scan-shift-timed-dds_tile"
says = "scan_out is x after"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final_fast.spef"]

# The epoch gate's enable pin tied high in the netlist: its net still shows
# the enable off, and the bank loads at every capture edge.
[[fault]]
name = "tile_gate_enable_stuck_high"
build = "python3 tests/faults/stick_gate_enable.py dds_tile u_update.u_epoch_gate"
command = "make THREADS=3 check-scan-capture-dds_tile"
says = "check-scan-capture: dds_tile: u_update.u_epoch_gate loaded with its enable off"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final.def"]

# The pending amplitude gate, whose enable needs link opcode 3 and the
# channel's mask bit, with its enable net tied low in the netlist: the
# directed pattern aimed at its loading misses, and so do the random ones.
[[fault]]
name = "tile_gate_enable_cut"
build = "python3 tests/faults/cut_gate_enable.py dds_tile u_update.u_pending_amplitude_gate"
command = "make THREADS=3 check-scan-capture-dds_tile"
says = "check-scan-capture: dds_tile: u_update.u_pending_amplitude_gate was never seen loading with its enable on"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final.def"]
