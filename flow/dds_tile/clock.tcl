foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

open_stage place
read_constraints $::env(FLOW_SDC)
source $rc_settings
set_dont_use $dont_use

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
repair_clock_nets
detailed_placement

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before timing is judged.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPORTS
estimate_parasitics -placement
report_clock_skew > [report_file cts.skew.rpt]
report_clock_latency > [report_file cts.latency.rpt]
report_placed_design cts $setup_slack_limit

save_stage cts
