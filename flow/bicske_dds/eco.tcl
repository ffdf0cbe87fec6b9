foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_scenes route
read_extracted_parasitics [level_file parasitics eco_start]
report_timing_files eco_start

# PATCHES
foreach patch $::env(FLOW_ECO_PATCHES) {
  source $patch
}

# REPAIR ROUNDS
# Each round repairs on extracted wires and routes the changed nets again.
# A round runs only while violations are left.
for {set round 1} {$round <= $eco_rounds && [eco_needed $eco_hold_slack_limit $eco_setup_slack_limit]} {incr round} {
  eco_round $route_setup_margin $hold_margin $antenna_diode $fill_cells \
    $min_routing_layer $max_routing_layer [report_file eco.drc.rpt]
  read_extracted_parasitics [level_file parasitics eco]
}

# REPORTS
write_stage eco
report_routed_design eco $eco_setup_slack_limit $eco_hold_slack_limit
commit_stage eco
