foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

open_scenes place

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
repair_clock_nets
detailed_placement

# The tree builder moved the clock gates next to their registers, away from
# the scan enable's leaves planned at placement.
rehome_tree_loads [port_net $scan_enable] [lmap gate [clock_gates] { $gate findITerm SCE }] \
  $scan_enable_fanout

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before timing is judged.
set ::clock_tree_built 1
read_modes

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placed_design {VDD VSS}
check_clock_gates

# REPORTS
report_clock_tree cts
report_placed_design cts [setup_slack_limit] $hold_slack_limit
report_clock_gates cts
report_scan_enable cts $scan_enable

save_stage cts
write_def [level_file cts.def]
