# The 156.25 MHz grade (6.4 ns): the layout that the flow builds by default,
# judged under that grade's locked limits. signoff/bicske_dds.toml judges the
# same layout at 133.33 MHz. The project's own checks and their faults are
# listed there once; they judge both grades (README, Checks).
include = ["signoff/bicske_dds_156.limits.toml", "signoff/power/$power_run.toml", "$tile_power"]
design = "designs/bicske_dds_156.json"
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

# RELEASE 2.2 GOALS AT 6.4 NS
# The top's own power, power_mw - macro_power_mw: release 2.1's 11.25 mW (its
# release run at cdacf39) less 1.0 mW for the read data registers that the
# self-test release gates (its record puts the derivative, whose read data
# registers are gated, 1.81 mW below the base at 7.5 ns and 2.12 mW at 6.4 ns).
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 10.25

# Margins at every corner and mode as sign-off measures them.
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.040

# CLOCK RATIO OF THE GRADE
# The bench's dac_enable, reset_core, reset_apb and reset_both runs keep
# release 1.6's ratio of three pclk cycles to eight clk cycles
# (designs/README.rst). This bench checks the same properties at 6.4 ns
# against 20 ns, where pclk returns to its phase against clk every 25 cycles
# (make bench-grade runs it alone). The reset_both runs start from random
# register values, and each draws its trials from its own trial_seed.
[[extra_bench]]
top = "bicske_dds_grade_tb"
files = ["tb/bicske_dds_bench_pkg.sv", "tb/grade/bicske_dds_grade_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=crossing +pclk_offset_ns=6.7", "+test=crossing +pclk_offset_ns=2.9",
            "+test=time_reset +pclk_offset_ns=3.7", "+test=presetn_merge +pclk_offset_ns=5.3",
            "+test=reset_both +pclk_offset_ns=1.3 +trial_seed=7 +verilator+rand+reset+2 +verilator+seed+7",
            "+test=reset_both +pclk_offset_ns=7.1 +trial_seed=5 +verilator+rand+reset+2 +verilator+seed+5",
            "+test=reset_both +pclk_offset_ns=13.9 +trial_seed=3 +verilator+rand+reset+2 +verilator+seed+3",
            "+test=register_age +pclk_offset_ns=5.3"]


# A third flop on the request moves every core access one edge later than
# the interface document gives, which the grade bench's crossing and
# time_reset runs see.
[[fault]]
name = "late_request_sync"
patch = "tests/faults/late_request_sync.patch"
command = "make THREADS=4 bench-grade"
says = "performed at edge"

# The merge's age is cleared only when a register write is taken, as mutant 11
# of runs/mutants.rst does, so a write goes ahead of the ramp words at once.
# The grade bench's register age trials see the realign take the new delay
# seven cycles early in the crowded merge.
[[fault]]
name = "merge_age_always_due"
patch = "tests/faults/merge_age_always_due.patch"
command = "make THREADS=4 bench-grade"
says = "took the new DELAY1, expected the old"

# The merge's age never counts, so a register write waits behind every ramp
# word. The register age trials see the realign take the old delay where the
# write must have passed the merge.
[[fault]]
name = "merge_age_never_counts"
patch = "tests/faults/merge_age_never_counts.patch"
command = "make THREADS=4 bench-grade"
says = "took the old DELAY1, expected the new"

# After presetn the APB side takes the core as running before its synchronizer
# of the core reset has warmed up. The realign run's presetn_status test reads
# APB_STATUS as 0 with the core held in reset. The grade bench's reset_both
# runs no longer see it, because with presetn's third synchronizer stage their
# DELAY2 writes find the core running.
[[fault]]
name = "core_running_after_presetn"
patch = "tests/faults/core_running_after_presetn.patch"
fails = "bench"
