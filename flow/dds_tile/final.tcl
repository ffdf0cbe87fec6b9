foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_scenes eco
write_final_views
report_scan_enable final $scan_enable
