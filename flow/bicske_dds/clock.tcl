foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

open_scenes place

# Every level of the top's tree above the registers gets a non-default
# spacing, and those nets extract at about four fifths of the layer values.
# Estimates at this stage price the tree by layer, so the layers take the
# tree's share here. Global routing keeps the full values.
set_extracted_rc $tree_layer_share

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
repair_clock_nets
detailed_placement

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before timing is judged.
set ::clock_tree_built 1
read_modes

# REPAIR
# scan_mode and scan_en are constant in both modes, so only -case_ports
# lets repair see their slew, which sign-off checks. The gates' test enables
# had 3.0 ns at the slow corner in the first layout of the gated RTL.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold_beside_synchronizer $reset_synchronizer $hold_margin
detailed_placement
optimize_mirroring
check_placed_design {VDD VSS}

# REPORTS
report_clock_tree cts
report_block_clocks cts clk $blocks
report_clock_gates cts func_slow
report_placed_design cts $setup_slack_limit $hold_slack_limit

save_stage cts
