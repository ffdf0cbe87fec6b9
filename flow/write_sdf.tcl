proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# DESIGN
# The top is linked flat, each tile by its own netlist and parasitics, so
# that one file times the tiles' flops as well as the top's.
foreach liberty [setting SDF_LIBERTY] {
  read_liberty $liberty
}
foreach netlist [setting SDF_NETLISTS] {
  read_verilog $netlist
}
link_design -hier [setting SDF_LEVEL]

# PARASITICS
foreach {path spef} [setting SDF_SPEF] {
  if {![file readable $spef]} {
    error "no parasitics file $spef"
  }
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# PORT DRIVERS AND LOADS
# Only the drivers and loads of the ports are read. Case analysis would
# leave the functional arcs of the scan multiplexers out of the file.
read_sdc [setting SDF_SDC]
report_parasitic_annotation

write_sdf -divider / -digits 4 -compute_unused_arcs [setting SDF_OUTPUT]
