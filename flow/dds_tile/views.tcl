foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)

open_stage place $corner
set ::without_port_drivers 1
read_constraints $::env(FLOW_SDC)
source $rc_settings
estimate_parasitics -placement

file mkdir [level_file views]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [level_file views ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [level_file views $design.lef]
}
