include = "signoff/bicske_dds_eco.limits.toml"
design = "designs/bicske_dds_eco.json"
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

[[mode]]
name = "shift"
sdc = ["constraints/bicske_dds.shift.sdc"]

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
# The ECO starts from the routed release 1.0 top as make rebuilds it.
[frozen]
start = "build/bicske_dds/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopMetal2"]
reason = "release 1.1 adds DAC_ENABLE as a functional ECO on the signed-off release 1.0 top; the excepted cells are gates of the release netlist that the patch leaves without loads, which the ECO removes"
# Removed cells, written by flow/bicske_dds_eco/frozen_except.py from the functional patch's report
except = [
  "_18798_",
  "_18799_",
  "_19920_",
  "_19923_",
  "_19924_",
  "_19925_",
  "_19926_",
  "_19935_",
  "_19936_",
  "_19937_",
  "_19938_",
  "_19941_",
  "_19942_",
  "_19943_",
  "_19944_",
  "_19945_",
  "_19946_",
  "_19947_",
  "_19948_",
  "_19949_",
  "_19950_",
  "_19951_",
  "_19952_",
  "_19953_",
  "_19954_",
  "_19955_",
  "_19956_",
  "_19959_",
  "_19960_",
  "_19961_",
  "_19962_",
  "_19963_",
  "_19964_",
  "_19965_",
  "_19966_",
  "_19967_",
  "_19968_",
  "_19969_",
  "_19970_",
  "_19971_",
  "_19972_",
  "_19975_",
  "_19976_",
  "_19977_",
  "_19978_",
  "_19979_",
  "_19981_",
  "_19982_",
  "_19983_",
  "_19984_",
  "_19985_",
  "_19986_",
  "_19987_",
  "_19988_",
  "_19989_",
  "_19990_",
  "_19991_",
  "_19992_",
  "_19993_",
  "_19994_",
  "_19995_",
  "_19996_",
  "_19997_",
  "_19998_",
  "_19999_",
  "_20000_",
  "_20001_",
  "_20002_",
  "_20003_",
  "_20147_",
  "_20187_",
  "_20188_",
  "_20208_",
  "_20210_",
  "_20212_",
  "_20221_",
  "_20222_",
  "_20229_",
  "_20231_",
  "_20232_",
  "_20242_",
  "_20243_",
  "_20244_",
  "_20250_",
  "_20251_",
  "_20253_",
  "_20254_",
  "_20262_",
  "_20263_",
  "_20269_",
  "_20271_",
  "_20799_",
  "_20800_",
  "_34430_",
  "_34431_",
  "_34433_",
  "_34434_",
  "_34435_",
  "rebuffer3052",
  "rebuffer3053",
  "rebuffer3054",
  "rebuffer3055",
  "rebuffer3164",
  "rebuffer3165",
  "rebuffer3166",
  "rebuffer3167",
  "rebuffer3196",
  "rebuffer3197",
  "rebuffer3199",
  "rebuffer6479",
  "rebuffer6480",
  "rebuffer6481",
  "rebuffer6482",
]
# End of removed cells

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

# The release's worst slacks (+0.325 and +0.056 ns) less 0.05 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.275

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# OWN CHECKS ON THE ECO DATABASE SEEN TO FAIL
[[fault]]
name = "eco_scan_link_cut"
build = "python3 tests/faults/break_scan_link.py eco/bicske_dds 1 300"
command = "make THREADS=4 check-scan-shift-eco"
says = "chain 1: scan_out is 0 after"
needs = ["build/dds_tile/final/final.v", "build/dds_tile/scan/chains.txt",
         "build/eco/bicske_dds/final/final.v", "build/eco/bicske_dds/scan/chains.txt"]

[[fault]]
name = "eco_removed_cell_not_excepted"
build = "python3 tests/faults/drop_frozen_exception.py signoff/bicske_dds_eco.toml"
command = "make THREADS=4 check-frozen-except-eco"
says = "1 removed cells not listed"
needs = ["build/eco/bicske_dds/patch_report.txt"]
