include = "signoff/dds_tile.limits.toml"
design = "designs/dds_tile.json"

[files]
synth = "build/dds_tile/synth/synth.v"
def = "build/dds_tile/final/final.def"
gds = "build/dds_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dds_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dds_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
