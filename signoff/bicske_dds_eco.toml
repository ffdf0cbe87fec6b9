include = "signoff/bicske_dds_eco.limits.toml"
design = "designs/bicske_dds.json"
patience = 4

[files]
synth = "build/eco/bicske_dds/synth/synth.v"
def = "build/eco/bicske_dds/final/final.def"
gds = "build/eco/bicske_dds/final/final.gds"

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
from = ["u_apb_regs.request", "u_core_regs.acknowledge"]
reason = "request and acknowledge of the four-phase handshake between pclk and clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
reason = "the synchronized core reset, which the APB side samples through a two-flop synchronizer to refuse core accesses during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_address", "u_apb_regs.held_write", "u_apb_regs.held_write_data"]
reason = "held address, direction and write data, loaded before the request rises and stable until the acknowledge falls; the core reads them only after its request synchronizer"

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

# FROZEN LAYOUT
# The ECO starts from the routed release 1.2 top as make rebuilds it, whose
# DEF make check-base-identical holds to the record run.
[frozen]
start = "build/bicske_dds/final/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 adds DAC_FORMAT to the signed-off release 1.2 top by rewiring its spare cells, a metal-only change; signals are routed on Metal1 to Metal5 and their vias, so only the supply layers above Metal5 stay as they were"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.355

[[goal]]
figure = "hold_slack_ns"
min = 0.030

# OWN CHECKS ON THE ECO DATABASE SEEN TO FAIL
[[fault]]
name = "eco_scan_link_cut"
build = "python3 tests/faults/break_scan_link.py eco/bicske_dds 2 300"
command = "make THREADS=4 check-scan-shift-eco"
says = "chain 2: scan_out is 0 after"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/scan/chains.txt",
         "build/eco/bicske_dds/final/final.v", "build/eco/bicske_dds/scan/chains.txt"]

# A spare flop taken into use gets a clock and must join a chain. Each check
# that tells spares by their tied clock fails on one that is clocked but
# left out.
[[fault]]
name = "eco_clocked_spare_off_chain"
build = "python3 tests/faults/clock_spare_flop.py eco/bicske_dds"
command = "make THREADS=4 check-floorplan-final-bicske_dds-eco"
says = "1 spare flops with a live clock in no chain, such as spare_regs_0_sdfrbpq_0"
needs = ["build/eco/bicske_dds/placed.def", "build/eco/bicske_dds/final/final.def",
         "build/eco/bicske_dds/final/final.v", "build/eco/bicske_dds/scan/chains.txt",
         "build/bicske_dds/scan/chains.txt", "build/dds_tile/scan/chains.txt"]

[[fault]]
name = "eco_clocked_spare_shift"
build = "python3 tests/faults/clock_spare_flop.py eco/bicske_dds"
command = "make THREADS=4 check-scan-shift-eco"
says = "1 spare flops with a live clock are on no chain, such as spare_regs_0_sdfrbpq_0"
needs = ["build/eco/bicske_dds/final/final.def", "build/eco/bicske_dds/final/final.v",
         "build/eco/bicske_dds/scan/chains.txt", "build/dds_tile/final/final.v", "build/dds_tile/scan/chains.txt"]

[[fault]]
name = "eco_clocked_spare_shift_timed"
build = "python3 tests/faults/clock_spare_flop.py eco/bicske_dds"
command = "make THREADS=4 check-scan-shift-timed-eco"
says = "1 spare flops with a live clock are on no chain, such as spare_regs_0_sdfrbpq_0"
needs = ["build/eco/bicske_dds/final/final.def", "build/eco/bicske_dds/final/final.v",
         "build/eco/bicske_dds/scan/chains.txt", "build/dds_tile/final/final.v", "build/dds_tile/scan/chains.txt",
         "build/eco/bicske_dds/final/final_fast.spef", "build/dds_tile/final/final_fast.spef"]

[[fault]]
name = "eco_pslverr_not_reset"
patch = "tests/faults/unreset_pslverr.patch"
command = "make THREADS=4 check-reset-states-eco"
says = "apb_pslverr is unknown"

# The start of the frozen comparison is the rebuilt release top.
[[fault]]
name = "base_def_changed"
build = "python3 tests/faults/touch_base_def.py"
command = "make THREADS=4 check-base-identical"
says = "bicske_dds/final/final.def: FAILED"
needs = ["build/bicske_dds/final/final.def", "build/dds_tile/final/final.def"]
