foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join $::env(FLOW_ROOT) flow bicske_dds setup.tcl]
source [file join [file dirname [info script]] patch.tcl]

# ECO SETTINGS
set eco_slack_allowance 0.05               ;# worst slacks may fall this far below the release's
set eco_setup_margin 0.03                  ;# repair aims this far above the setup target
set eco_hold_margin -0.001                 ;# repairs hold misses only, without padding narrow ones
set eco_rounds 3

set ::clock_tree_built 1
open_scenes start
set block [ord::get_db_block]
set start_instances [$block getInsts]
foreach inst $start_instances {
  set start_status([$inst getName]) [$inst getPlacementStatus]
  set start_touch([$inst getName]) [$inst isDoNotTouch]
}

# FUNCTIONAL PATCH
# Cells and nets of the patch are made first, then the changed points move
# to their new cones and the gates left without loads go.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set patch [read_patch $::env(FLOW_ECO_PATCH)]
apply_patch $patch
report_patch_counts

# PLACEMENT OF NEW CELLS
# Each new cell starts at the centre of the pins it meets, the new flops are
# then joined to their trees and chains there, and only new cells are
# legalized while every start cell is locked. Fill is taken out first and
# put back after, so that the new cells find room beside their loads.
place_at_centroids $new_instances 8
join_new_flops $new_flops $::env(FLOW_CHAINS) [level_file scan chains.txt] $synchronizer_pattern
place_at_centroids $new_instances 2

remove_fillers
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus $start_status([$inst getName])
  }
}
report_moves $new_instances

# INCREMENTAL ROUTE
# Only nets whose pins changed lose their wires. The router stays on
# Metal1 to Metal5, as the release did, so TopMetal1 and TopMetal2 stay as
# they are.
foreach net [changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file eco.drc.rpt] -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
check_antennas -report_file [report_file eco.antenna.rpt]

# REPAIR ROUNDS
# The release's rounds, with every start cell held in place and unsized, so
# that repair can only add buffers and size new cells. They run until the
# worst slacks are within the allowance of the release's, and aim a margin
# above that.
set release_figures [read_summary $::env(FLOW_RELEASE_SUMMARY)]
set setup_target [expr {[dict get $release_figures setup_slack_ns] - $eco_slack_allowance}]
set hold_target [expr {[dict get $release_figures worst_hold_ns] - $eco_slack_allowance}]
puts [format "Release slacks %.3f / %.3f ns, ECO targets %.3f / %.3f ns" \
  [dict get $release_figures setup_slack_ns] [dict get $release_figures worst_hold_ns] $setup_target $hold_target]
read_extracted_parasitics [level_file parasitics eco_patched]
report_timing_files eco_patched
foreach inst [$block getInsts] {
  if {[info exists start_touch([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
for {set round 1} {$round <= $eco_rounds && [eco_short_of $setup_target $hold_target]} {incr round} {
  foreach inst [$block getInsts] {
    if {[info exists start_status([$inst getName])]} {
      $inst setPlacementStatus LOCKED
    }
  }
  eco_round [expr {$setup_target + $eco_setup_margin}] $eco_hold_margin $antenna_diode \
    $fill_cells $min_routing_layer $max_routing_layer [report_file eco.drc.rpt]
  foreach inst [$block getInsts] {
    if {[info exists start_status([$inst getName])]} {
      $inst setPlacementStatus $start_status([$inst getName])
    }
  }
  read_extracted_parasitics [level_file parasitics eco]
  set figures [timing_figures]
  puts [format "Round %d: setup %.3f ns, hold %.3f ns" $round [dict get $figures setup_slack_ns] \
    [dict get $figures worst_hold_ns]]
}
foreach inst [$block getInsts] {
  if {[info exists start_touch([$inst getName])]} {
    $inst setDoNotTouch $start_touch([$inst getName])
  }
}

# REPORTS
write_stage eco
report_routed_design eco $eco_setup_slack_limit $hold_slack_limit
commit_stage eco
