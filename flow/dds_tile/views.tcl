foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set derates $::env(FLOW_DERATES)
set session $derates

# The scan enable's checks come from a session of their own that leaves
# scan_en free. The other sessions hold it low as the functional mode does,
# because with scan_en free the scan flops' clock-to-output arcs with SCE
# high would count too.
if {[info exists ::env(FLOW_SCAN_ENABLE_ARCS)] && $::env(FLOW_SCAN_ENABLE_ARCS)} {
  set ::scan_enable_arcs 1
  set session scan_enable
}

read_libraries $corner
read_db [level_file final final.odb]
source $rc_settings
read_spef [level_file final final_$corner.spef]
set ::clock_tree_built 1
set ::without_port_drivers 1
read_constraints $::env(FLOW_SDC)

# DERATES
# The top derates a view's delay arcs as those of any cell, but not its
# checks. The checks therefore come from a session with the tile's derates,
# which holds the early capture clock of a setup check and the late one of a
# hold check, and the delays from a session without.
if {$derates eq "plain"} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
  }
}

file mkdir [level_file views]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [level_file views ${design}_$corner.$session.lib]
if {$corner eq "slow" && $session eq "plain"} {
  write_abstract_lef -bloat_occupied_layers [level_file views $design.lef]
}
