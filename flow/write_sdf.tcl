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

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found 0 unannotated drivers} $annotation] ||
    ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "the parasitics do not cover every driver"
}

write_sdf -divider / -digits 4 -compute_unused_arcs [setting SDF_OUTPUT]
