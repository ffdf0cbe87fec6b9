# The 512-segment derivative at 133.33 MHz (7.5 ns), on the layout that the
# flow builds at 6.4 ns; signoff/bicske_dds_512_156.toml judges it at 156.25 MHz.
include = ["signoff/bicske_dds_512.limits.toml", "signoff/power/$power_run.toml", "$tile_power"]
design = "designs/bicske_dds_512.json"
patience = 4

# The bench's run whose activity gives power, as signoff/power/NAME.toml
# states it (-D power_run=NAME). On another run than the workload, the
# tiles' power on that run comes in a file of its own (-D tile_power=FILE).
[vars]
power_run = "workload"
tile_power = "signoff/power/tiles_own_run.toml"

[files]
synth = "build/bicske_dds_512/synth/synth.v"
def = "build/bicske_dds_512/final/final.def"
gds = "build/bicske_dds_512/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# GOALS AT 7.5 NS
# The top's own power, power_mw - macro_power_mw: release 2.1's 7.88 mW (its
# release run at cdacf39) with 5% more for the self-test's idle cells.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 8.27


# The derivative's outline as its floorplan stage derived it at the RTL
# freeze, 2,207.52 x 1,738.80 um (runs/derivative-512.rst), held from here
# on; the locked limit bounds it by 3,900,000 um2.
[[goal]]
figure = "die_area_um2"
min = 3838435
max = 3838436

# Margins at every corner and mode as sign-off measures them.
[[goal]]
figure = "setup_slack_ns"
min = 0.300

[[goal]]
figure = "hold_slack_ns"
min = 0.040


# MUTANTS OF THE DERIVATIVE
# The draw goes to the units that the derivative changes: the ramp players,
# the 512-word SRAM wrapper, the register file's two sides with their window
# decode, and the top. The units below are release 2.0's own, unchanged, and
# judged with mutants by its configurations: the tile by signoff/dds_tile.toml,
# the rest of the top by signoff/bicske_dds.toml, with the same RTL.
[[mutants.keep]]
module = "dds_tile"
reason = "the tile macro, which the derivative takes unchanged from its own build and which signoff/dds_tile.toml judges with mutants; the units inside it stand as one block here"

[[mutants.keep]]
module = "link_rx"
reason = "unchanged from release 2.0 and shared with bicske_dds, whose configuration judges it with mutants"

[[mutants.keep]]
module = "chain_merge"
reason = "unchanged from release 2.0 and shared with bicske_dds, whose configuration judges it with mutants"

[[mutants.keep]]
module = "time_base"
reason = "unchanged from release 2.0 and shared with bicske_dds, whose configuration judges it with mutants"

[[mutants.keep]]
module = "segment_arbiter"
reason = "unchanged from release 2.0 and shared with bicske_dds, whose configuration judges it with mutants"

[[mutants.keep]]
module = "dac_out"
reason = "unchanged from release 2.0 and shared with bicske_dds, whose configuration judges it with mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged from release 2.0 and shared with bicske_dds, whose configuration judges it with mutants"

[[mutants.keep]]
module = "sync_cell"
reason = "unchanged from release 2.0 and shared with bicske_dds, whose configuration judges it with mutants"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged from release 2.0 and shared with bicske_dds, whose configuration judges it with mutants"

# FAULTS OF THE DERIVATIVE'S TESTBENCH
# Patches of the RTL of the two-cycle read and the windows, each caught by
# make bench-512, which runs the testbench with monitors on the SRAM pins.
# The first is seen only there: the kit's model drives A_DOUT at the edge of
# a read, so a register loaded at the first edge takes the right word in
# sign-off's runs.
[[fault]]
name = "first_edge_read_load"
patch = "tests/faults/first_edge_read_load.patch"
command = "make THREADS=4 bench-512 BENCH_512_TESTS=access_order"
says = "beside the player's reads returned"

[[fault]]
name = "host_read_in_gap"
patch = "tests/faults/host_read_in_gap.patch"
command = "make THREADS=4 bench-512 BENCH_512_TESTS=access_order"
says = "in the cycle after a read"

[[fault]]
name = "address_bit8_dropped"
patch = "tests/faults/address_bit8_dropped.patch"
command = "make THREADS=4 bench-512 BENCH_512_TESTS=apb"
says = "SRAM 0 word 0 reads c0de000200005c02"

[[fault]]
name = "window_decode_0x800"
patch = "tests/faults/window_decode_0x800.patch"
command = "make THREADS=4 bench-512 BENCH_512_TESTS=apb"
says = "SRAM 0 word 0 reads c0de002000005c00"

# OWN CHECKS SEEN TO FAIL
# The derivative's own checks, as the base top's are in
# signoff/bicske_dds.toml, each with a fault on the derivative's layout or
# RTL. Its timing tables are its own; the tile's views are shared.
[[fault]]
name = "derivative_tile_clock_pins_apart"
build = "python3 tests/faults/load_tile_clock_pin.py u_tile2 0.3 bicske_dds_512"
command = "make THREADS=4 check-clocks-bicske_dds_512"
says = "bicske_dds_512 slow: tile clock pins spread"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final_slow.spef",
         "build/dds_tile/final/final_typ.spef", "build/dds_tile/final/final_fast.spef",
         "build/dds_tile/views/dds_tile_slow.lib", "build/dds_tile/views/dds_tile_typ.lib",
         "build/dds_tile/views/dds_tile_fast.lib",
         "build/bicske_dds_512/final/final.odb", "build/bicske_dds_512/final/final.v",
         "build/bicske_dds_512/final/final_slow.spef", "build/bicske_dds_512/final/final_typ.spef",
         "build/bicske_dds_512/final/final_fast.spef"]

[[fault]]
name = "derivative_tile_view_slow_output"
build = "python3 tests/faults/delay_tile_arcs.py --pin 'chain_out[5]' --timing-type rising_edge --add 0.3"
command = "make THREADS=4 check-flat-timing-bicske_dds_512"
says = "boundary slacks differ by more than 0.1 ns"
needs = ["build/dds_tile/final/final.odb", "build/dds_tile/final/final.v",
         "build/dds_tile/final/final_slow.spef", "build/dds_tile/final/final_typ.spef",
         "build/dds_tile/final/final_fast.spef",
         "build/dds_tile/views/dds_tile_slow.lib", "build/dds_tile/views/dds_tile_typ.lib",
         "build/dds_tile/views/dds_tile_fast.lib",
         "build/bicske_dds_512/final/final.odb", "build/bicske_dds_512/final/final.v",
         "build/bicske_dds_512/final/final_slow.spef", "build/bicske_dds_512/final/final_typ.spef",
         "build/bicske_dds_512/final/final_fast.spef"]

[[fault]]
name = "derivative_tm2_strap_too_close"
build = "${PYTHON_EXE:-python3} tests/faults/narrow_tm2_gap.py bicske_dds_512"
command = "make THREADS=4 check-tm2-spacing-bicske_dds_512"
says = "bicske_dds_512: 1 TM2.bR spacing faults"
needs = ["build/bicske_dds_512/final/final.gds"]

[[fault]]
name = "derivative_scan_link_cut"
build = "python3 tests/faults/break_scan_link.py bicske_dds_512 2 300"
command = "make THREADS=4 check-scan-shift-bicske_dds_512"
says = "chain 2: scan_out is 0 after"
needs = ["build/dds_tile/final/final.v", "build/bicske_dds_512/final/final.v"]

# The read data gate of SRAM 2 opens in shift only on its own enable, which
# the shifted bits rarely set, so its 64 flops on chains 2 and 3 keep their
# unknown start state.
[[fault]]
name = "derivative_read_gate_test_enable_low"
build = "python3 tests/faults/hold_gate_test_enable.py bicske_dds_512 u_sram2.u_read_data_gate"
command = "make THREADS=4 check-scan-shift-bicske_dds_512"
says = "chain 2: scan_out is x after"
needs = ["build/dds_tile/final/final.v", "build/bicske_dds_512/final/final.v",
         "build/bicske_dds_512/final/final_fast.spef"]

[[fault]]
name = "derivative_read_gate_test_enable_low_timed"
build = "python3 tests/faults/hold_gate_test_enable.py bicske_dds_512 u_sram2.u_read_data_gate"
command = "make THREADS=4 check-scan-shift-timed-bicske_dds_512"
says = "chain 2: scan_out is x after"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final_fast.spef",
         "build/bicske_dds_512/final/final.v", "build/bicske_dds_512/final/final_fast.spef"]

# The read data gate of SRAM 2 with its enable pin tied high in the netlist,
# run with 8 random patterns instead of 64. Its bank loads the SRAM's output
# at every capture edge.
[[fault]]
name = "derivative_read_gate_enable_stuck_high"
build = "python3 tests/faults/stick_gate_enable.py bicske_dds_512 u_sram2.u_read_data_gate"
command = "make THREADS=3 check-scan-capture-bicske_dds_512 SCAN_CAPTURE_PATTERNS_bicske_dds_512=8"
says = "check-scan-capture: bicske_dds_512: u_sram2.u_read_data_gate loaded with its enable off"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/final/final.def",
         "build/bicske_dds_512/final/final.v", "build/bicske_dds_512/final/final.def"]

# Two pins of the west edge swap places in the placed DEF: both stay on
# their edge, so only the order against the base top's pins shows them.
[[fault]]
name = "derivative_pins_swapped"
build = "python3 tests/faults/swap_top_pins.py bicske_dds_512 'link_data[3]' 'link_data[4]'"
command = "make THREADS=4 check-floorplan-bicske_dds_512"
says = "FAIL pin order"
needs = ["build/bicske_dds_512/synth/synth.v", "build/bicske_dds_512/floorplan.odb",
         "build/bicske_dds_512/place.odb", "build/bicske_dds_512/placed.def",
         "build/dds_tile/synth/synth.v", "build/dds_tile/floorplan.odb", "build/dds_tile/place.odb",
         "build/dds_tile/placed.def", "build/dds_tile/cts.odb", "build/dds_tile/route.odb",
         "build/dds_tile/eco.odb", "build/dds_tile/final/final.odb", "build/dds_tile/final/final.def",
         "build/dds_tile/final/final.gds", "build/dds_tile/views/dds_tile_slow.lib"]

[[fault]]
name = "derivative_unread_register"
patch = "tests/faults/unread_read_address.patch"
command = "make THREADS=4 check-registers-bicske_dds_512"
says = "check-registers bicske_dds_512: FAIL"

# The derivative's reset check writes and reads back SRAM words, so a read
# taken before its second edge shows as a wrong word.
[[fault]]
name = "derivative_early_sram_capture"
patch = "tests/faults/early_sram_capture.patch"
command = "make THREADS=4 check-reset-states-bicske_dds_512"
says = "SRAM half at"

[[fault]]
name = "derivative_gate_enable_not_reset"
patch = "tests/faults/unreset_gate_enable.patch"
command = "make THREADS=4 check-reset-states-bicske_dds_512"
says = "enable is unknown at the rising edge"

# The derivative's bench never makes a register write wait in the merge for
# more than a cycle, so the merge wait check is shown failing on writes that
# never reach the merge.
[[fault]]
name = "derivative_register_write_dropped"
patch = "tests/faults/register_write_dropped.patch"
command = "make THREADS=4 merge-wait-bicske_dds_512"
says = "no register write reached the merge"
