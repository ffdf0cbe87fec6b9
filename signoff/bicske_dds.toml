include = ["signoff/bicske_dds.limits.toml", "signoff/power/$power_run.toml", "$tile_power"]
design = "designs/bicske_dds.json"
patience = 4

# The bench's run whose activity gives power, as signoff/power/NAME.toml
# states it (-D power_run=NAME). On another run than the workload, the
# tiles' power on that run comes in a file of its own (-D tile_power=FILE).
[vars]
power_run = "workload"
tile_power = "signoff/power/tiles_own_run.toml"

[files]
synth = "build/bicske_dds/synth/synth.v"
def = "build/bicske_dds/final/final.def"
gds = "build/bicske_dds/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dds_tile"
lef = "build/dds_tile/views/dds_tile.lef"
gds = "build/dds_tile/final/final.gds"
lib = { slow = "build/dds_tile/views/dds_tile_slow.lib", typical = "build/dds_tile/views/dds_tile_typ.lib", fast = "build/dds_tile/views/dds_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bicske_dds.sdc"]
vars = { core_period = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/bicske_dds.shift.sdc"]
vars = { core_period = "7.5" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, synchronized in both edges to their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_core_regs.acknowledge", "u_core_regs.busy"]
reason = "request, acknowledge and the core's busy flag of the four-phase handshake between pclk and clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_regs.u_core_reset_sync.first_stage"]
modes = ["shift"]
reason = "in the shift mode scan_mode bypasses the core reset's synchronizer, so the rst_n port, timed as an input of clk, reaches the APB side's two-flop synchronizer of the core reset directly; with scan_en timed rather than held high, the flop's functional input is live there; the constraints time rst_n there as an input of the shift clocks and bound the path by one shift period, the clock that times both sides in that mode, and the test protocol holds rst_n high through shift and capture"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
reason = "the synchronized core reset, which the APB side samples through a two-flop synchronizer to refuse core accesses during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_address", "u_apb_regs.held_write", "u_apb_regs.held_write_data"]
reason = "held address, direction and write data, loaded before the request rises and only while the core is seen idle, so stable while the core can read them; the core reads them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "read data, loaded before the acknowledge rises and stable until the next request; the APB side takes them only after its acknowledge synchronizer"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte address bits carry nothing"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave decodes a transfer in its setup phase and answers no earlier than the first access cycle, so the enable carries nothing the select does not"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties the tiles' scan inputs low, and stitching joins them to the top's chains"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# RELEASE 2.2 GOALS AT 7.5 NS
# The top's own power, power_mw - macro_power_mw: release 2.1's 9.69 mW (its
# release run at cdacf39) less 1.0 mW for the read data registers that the
# self-test release gates (its record puts the derivative, whose read data
# registers are gated, 1.81 mW below the base at 7.5 ns and 2.12 mW at 6.4 ns).
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 8.69

# Release 1.5's outline, 2,207.52 x 1,617.84 um, kept with its pins and LEF.
[[goal]]
figure = "die_area_um2"
min = 3571414
max = 3571415

# Margins at every corner and mode as sign-off measures them.
[[goal]]
figure = "setup_slack_ns"
min = 0.300

[[goal]]
figure = "hold_slack_ns"
min = 0.040

# OWN CHECKS SEEN TO FAIL
# A fault that edits the tile's slow model reruns the timing tables that read
# it; the other tables are current in the copy.
[[fault]]
name = "tile_clock_model_late"
build = "python3 tests/faults/delay_tile_arcs.py --pin clk --timing-type min_clock_tree_path --timing-type max_clock_tree_path --add 1.0"
command = "make THREADS=4 check-clocks"
says = "bicske_dds slow: top register"
needs = ["build/dds_tile/final/final.odb", "build/dds_tile/final/final.v",
         "build/dds_tile/final/final_slow.spef", "build/dds_tile/final/final_typ.spef",
         "build/dds_tile/final/final_fast.spef",
         "build/dds_tile/views/dds_tile_slow.lib", "build/dds_tile/views/dds_tile_typ.lib",
         "build/dds_tile/views/dds_tile_fast.lib",
         "build/bicske_dds/final/final.odb", "build/bicske_dds/final/final.v",
         "build/bicske_dds/final/final_slow.spef", "build/bicske_dds/final/final_typ.spef",
         "build/bicske_dds/final/final_fast.spef",
         "build/checks/timing/bicske_dds.flat.func.slow.txt", "build/checks/timing/bicske_dds.flat.func.typ.txt",
         "build/checks/timing/bicske_dds.flat.func.fast.txt"]

# The tile pins share one branch in pairs, so a load on one pair's wire
# leaves the pins 0.16 ns apart at the slow corner, inside the specification's
# 0.3 ns and over the release's goal of 0.10 ns.
[[fault]]
name = "tile_clock_pins_apart"
build = "python3 tests/faults/load_tile_clock_pin.py u_tile2 0.3"
command = "make THREADS=4 check-clocks"
says = "over the 0.10 ns goal"
needs = ["build/dds_tile/final/final.odb", "build/dds_tile/final/final.v",
         "build/dds_tile/final/final_slow.spef", "build/dds_tile/final/final_typ.spef",
         "build/dds_tile/final/final_fast.spef",
         "build/dds_tile/views/dds_tile_slow.lib", "build/dds_tile/views/dds_tile_typ.lib",
         "build/dds_tile/views/dds_tile_fast.lib",
         "build/bicske_dds/final/final.odb", "build/bicske_dds/final/final.v",
         "build/bicske_dds/final/final_slow.spef", "build/bicske_dds/final/final_typ.spef",
         "build/bicske_dds/final/final_fast.spef"]

[[fault]]
name = "tile_view_slow_output"
build = "python3 tests/faults/delay_tile_arcs.py --pin 'chain_out[5]' --timing-type rising_edge --add 0.3"
command = "make THREADS=4 check-flat-timing"
says = "boundary slacks differ by more than 0.1 ns"
needs = ["build/dds_tile/final/final.odb", "build/dds_tile/final/final.v",
         "build/dds_tile/final/final_slow.spef", "build/dds_tile/final/final_typ.spef",
         "build/dds_tile/final/final_fast.spef",
         "build/dds_tile/views/dds_tile_slow.lib", "build/dds_tile/views/dds_tile_typ.lib",
         "build/dds_tile/views/dds_tile_fast.lib",
         "build/bicske_dds/final/final.odb", "build/bicske_dds/final/final.v",
         "build/bicske_dds/final/final_slow.spef", "build/bicske_dds/final/final_typ.spef",
         "build/bicske_dds/final/final_fast.spef",
         "build/checks/timing/bicske_dds.flat.func.slow.txt", "build/checks/timing/bicske_dds.flat.func.typ.txt",
         "build/checks/timing/bicske_dds.flat.func.fast.txt", "build/checks/timing/bicske_dds.flat.shift.slow.txt",
         "build/checks/timing/bicske_dds.flat.shift.typ.txt", "build/checks/timing/bicske_dds.flat.shift.fast.txt"]

[[fault]]
name = "tile_view_output_below_zero"
build = "python3 tests/faults/delay_tile_arcs.py --pin 'scan_out[0]' --timing-type rising_edge --add 5.0"
command = "make THREADS=4 check-flat-timing"
says = "boundary slacks below zero"
needs = ["build/dds_tile/final/final.odb", "build/dds_tile/final/final.v",
         "build/dds_tile/final/final_slow.spef", "build/dds_tile/final/final_typ.spef",
         "build/dds_tile/final/final_fast.spef",
         "build/dds_tile/views/dds_tile_slow.lib", "build/dds_tile/views/dds_tile_typ.lib",
         "build/dds_tile/views/dds_tile_fast.lib",
         "build/bicske_dds/final/final.odb", "build/bicske_dds/final/final.v",
         "build/bicske_dds/final/final_slow.spef", "build/bicske_dds/final/final_typ.spef",
         "build/bicske_dds/final/final_fast.spef"]

# The tile's views and its own functional timing take its functional
# constraints, so an input that they leave free where the top holds it would
# bring arcs and paths that the top never meets. Only scan_en's checks come
# from a view session that frees it, for the top's shift mode.
[[fault]]
name = "tile_scan_case_dropped"
patch = "tests/faults/drop_tile_scan_case.patch"
command = "make THREADS=4 check-flat-timing"
says = "the top holds scan_en of every tile at 0, the tile's constraints leave it free"
needs = ["build/dds_tile/final/final.odb", "build/dds_tile/final/final.v",
         "build/dds_tile/final/final_slow.spef", "build/dds_tile/final/final_typ.spef",
         "build/dds_tile/final/final_fast.spef",
         "build/dds_tile/views/dds_tile_slow.lib", "build/dds_tile/views/dds_tile_typ.lib",
         "build/dds_tile/views/dds_tile_fast.lib",
         "build/bicske_dds/final/final.odb", "build/bicske_dds/final/final.v",
         "build/bicske_dds/final/final_slow.spef", "build/bicske_dds/final/final_typ.spef",
         "build/bicske_dds/final/final_fast.spef"]

# Thirty-two delay cells between the scan_en port and its tree, placed and
# routed in the final database, make scan_en about 20 ns later at the slow
# corner, so that a change at the falling edge misses the next rising edge.
[[fault]]
name = "top_scan_enable_detour"
build = "make THREADS=4 fault-scan-enable-detour-bicske_dds"
fails = "slack:setup/shift/slow_1p08V_125C"
needs = ["build/bicske_dds/final/final.odb", "build/bicske_dds/final/final.def",
         "build/dds_tile/views/dds_tile_slow.lib", "build/dds_tile/views/dds_tile_typ.lib",
         "build/dds_tile/views/dds_tile_fast.lib"]

[[fault]]
name = "tm2_strap_too_close"
build = "${PYTHON_EXE:-python3} tests/faults/narrow_tm2_gap.py"
command = "make THREADS=4 check-tm2-spacing"
says = "bicske_dds: 1 TM2.bR spacing faults"
needs = ["build/dds_tile/final/final.gds", "build/bicske_dds/final/final.gds"]

# The IR split judges each level from its own last whole run. The top's
# report is not written until its run ends, so the fault damages the tile's
# figure, whose run comes first.
[[fault]]
name = "tile_ir_over_share"
build = "python3 tests/faults/raise_ir_figure.py"
command = "make THREADS=4 check-ir-split-dds_tile"
says = "dds_tile: ir_drop_pct is 2.500 %, over the 2.0 % share"
needs = ["build/dds_tile/final/final.def", "build/dds_tile/final/final.gds"]

[[fault]]
name = "top_scan_link_cut"
build = "python3 tests/faults/break_scan_link.py bicske_dds 2 300"
command = "make THREADS=4 check-scan-shift-bicske_dds"
says = "chain 2: scan_out is 0 after"
needs = ["build/dds_tile/final/final.v", "build/bicske_dds/final/final.v"]

# The held APB registers stay on their own clock in shift mode, because the
# APB select is low throughout the shift.
[[fault]]
name = "top_gate_test_enable_low"
build = "python3 tests/faults/hold_gate_test_enable.py bicske_dds u_apb_regs.u_held_gate"
command = "make THREADS=4 check-scan-shift-bicske_dds"
says = "chain 4: scan_out is x after"
needs = ["build/dds_tile/final/final.v", "build/bicske_dds/final/final.v",
         "build/bicske_dds/final/final_fast.spef"]

[[fault]]
name = "top_gate_test_enable_low_timed"
build = "python3 tests/faults/hold_gate_test_enable.py bicske_dds u_apb_regs.u_held_gate"
command = "make THREADS=4 check-scan-shift-timed-bicske_dds"
says = "chain 4: scan_out is x after"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final_fast.spef",
         "build/bicske_dds/final/final.v", "build/bicske_dds/final/final_fast.spef"]

# The register file's epoch gate, whose enable needs an APB write, with its
# pin tied high in the netlist. Eight random patterns keep both runs of the
# fault near two minutes, and the directed patterns still show every bank
# both ways on the clean copy. The enable is off in all but one pattern.
[[fault]]
name = "top_gate_enable_stuck_high"
build = "python3 tests/faults/stick_gate_enable.py bicske_dds u_core_regs.u_epoch_low_gate"
command = "make THREADS=3 check-scan-capture-bicske_dds SCAN_CAPTURE_PATTERNS_bicske_dds=8"
says = "check-scan-capture: bicske_dds: u_core_regs.u_epoch_low_gate loaded with its enable off"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final.def",
         "build/bicske_dds/final/final.v", "build/bicske_dds/final/final.def"]

# The held APB request's gate, whose enable needs a core address and the
# crossing's state, with its enable net tied low in the netlist. The DEF is
# unchanged, so the directed pattern aimed at its loading misses and no
# pattern sees the bank load.
[[fault]]
name = "top_gate_enable_cut"
build = "python3 tests/faults/cut_gate_enable.py bicske_dds u_apb_regs.u_held_gate"
command = "make THREADS=3 check-scan-capture-bicske_dds SCAN_CAPTURE_PATTERNS_bicske_dds=8"
says = "check-scan-capture: bicske_dds: u_apb_regs.u_held_gate was never seen loading with its enable on"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final.def",
         "build/bicske_dds/final/final.v", "build/bicske_dds/final/final.def"]

# A self-test that captures no failing read passes every run that plants no
# fault, so only the fault runs of bench-bist see it.
[[fault]]
name = "bist_lane_never_captures"
patch = "tests/faults/bist_lane_never_captures.patch"
command = "make THREADS=4 bench-bist"
says = "the reference gives FAIL 1"

[[fault]]
name = "pslverr_not_reset"
patch = "tests/faults/unreset_pslverr.patch"
command = "make THREADS=4 check-reset-states"
says = "apb_pslverr is unknown"

# The unreset flag leaves every output known, so only the enable monitor of
# the reset check can see it.
[[fault]]
name = "gate_enable_not_reset"
patch = "tests/faults/unreset_gate_enable.patch"
command = "make THREADS=4 check-reset-states"
says = "enable is unknown at the rising edge"

[[fault]]
name = "tile_out_of_row"
build = "python3 tests/faults/lower_tile_macro.py"
command = "make THREADS=4 check-floorplan-bicske_dds"
says = "FAIL tile row: 4 tiles west to east"
needs = ["build/bicske_dds/synth/synth.v", "build/bicske_dds/floorplan.odb", "build/bicske_dds/place.odb",
         "build/bicske_dds/placed.def",
         "build/dds_tile/synth/synth.v", "build/dds_tile/floorplan.odb", "build/dds_tile/place.odb",
         "build/dds_tile/placed.def", "build/dds_tile/cts.odb", "build/dds_tile/route.odb",
         "build/dds_tile/eco.odb", "build/dds_tile/final/final.odb", "build/dds_tile/final/final.def",
         "build/dds_tile/final/final.gds", "build/dds_tile/views/dds_tile_slow.lib"]
