source [file join $::env(FLOW_ROOT) flow lib kit.tcl]
source [file join $::env(FLOW_ROOT) flow lib stage.tcl]
# A level may run another level's scripts (FLOW_SCRIPTS in flow/flow.mk)
if {[info exists ::env(FLOW_SCRIPTS)] && $::env(FLOW_SCRIPTS) ne ""} {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_SCRIPTS) setup.tcl]
} else {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_LEVEL) setup.tcl]
}

set stage $::env(FLOW_STAGE)
set folder [level_file power $stage]
file mkdir $folder
read_lefs
read_db [level_file $stage.odb]
write_def [file join $folder $stage.def]
write_verilog [file join $folder $stage.v]
