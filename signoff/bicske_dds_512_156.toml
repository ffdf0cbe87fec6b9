# The 512-segment derivative at 156.25 MHz (6.4 ns), the layout that the flow
# builds by default; signoff/bicske_dds_512.toml judges it at 133.33 MHz.
include = ["signoff/bicske_dds_512_156.limits.toml", "signoff/power/$power_run.toml", "$tile_power"]
design = "designs/bicske_dds_512_156.json"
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
report = "build/signoff/dds_tile_156/report.json"
lib = { slow = "build/dds_tile/views/dds_tile_slow.lib", typical = "build/dds_tile/views/dds_tile_typ.lib", fast = "build/dds_tile/views/dds_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bicske_dds.sdc"]
vars = { core_period = "6.4" }

[[mode]]
name = "shift"
sdc = ["constraints/bicske_dds.shift.sdc"]
vars = { core_period = "6.4" }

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

# GOALS AT 6.4 NS
# The top's own power, power_mw - macro_power_mw: release 2.1's 9.13 mW (its
# release run at cdacf39) with 5% more for the self-test's idle cells.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 9.59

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
min = 0.100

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
