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

# TILE CLOCK BRANCH
# Left to the tree builder, each tile clock pin hung on whichever branch its
# clustering reached, one buffer level apart in release 1.4, and the pins
# spread by 0.23 ns at the slow corner.
set tile_clock_root [build_block_clock_branch clk $blocks $tile_clock_buffers tile_clock]

# CLOCK TREE
set leaf_options {}
if {[dict exists $clock_leaf_buffers $design]} {
  set leaf_options [list -sink_clustering_buffer [dict get $clock_leaf_buffers $design]]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew {*}$leaf_options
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

# The tree builder hangs the branch as early as it can, so the tile flops
# would see their edge before the top's registers. Buffers ahead of the
# branch close that gap at the slow corner.
estimate_parasitics -placement
delay_block_clock_branch $tile_clock_root clk $blocks func_slow $tile_clock_delay_buffer \
  $tile_clock_delay_limit

# REPAIR
# scan_mode is constant in both modes, so only -case_ports lets repair see
# its slew, which sign-off checks. scan_en has a planned tree of its own,
# and hold repair may delay only the port's wire into it. The shift mode
# times scan_en against both clocks, and counted from the mean pclk arrival
# it reaches the registers of clk, on the longer tree, too early (0.17 ns
# short at this stage with the wire held).
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold_beside_synchronizer $reset_synchronizer $hold_margin [port_net $scan_enable]
detailed_placement
optimize_mirroring
check_placed_design {VDD VSS}

# REPORTS
report_clock_tree cts
report_block_clocks cts clk $blocks
report_clock_gates cts func_slow
report_placed_design cts [setup_slack_limit] $hold_slack_limit
report_scan_enable cts $scan_enable

save_stage cts
