foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_scenes cts

# TILE INPUT DIODES
# The tile's abstract gives the router no antenna values, so a long net into
# a tile can break the rule in the GDS although the router's own check
# passes. Sign-off found two scan inputs so. Every tile input whose driver
# lies farther than the diode distance gets a diode beside its pin, but for
# the held nets of the reset tree, whose buffers stand beside the tiles.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach name $tile_names {
  set tile [$block findInst $name]
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getBBox]
      }
    }
    if {$source eq ""} {
      continue
    }
    set pin [$iterm getBBox]
    if {[micron [expr {abs([$pin xCenter] - [$source xCenter]) + abs([$pin yCenter] - [$source yCenter])}]] \
        <= $diode_distance} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master ${name}_diode_$diodes]
    [$diode findITerm A] connect $net
    set x [$pin xCenter]
    set y [expr {[$tile_box yMin] - [dbu [expr {$tile_halo + 4}]]}]
    if {[$pin xMax] <= [$tile_box xMin]} {
      set x [expr {[$tile_box xMin] - [dbu [expr {$tile_halo + 4}]]}]
      set y [$pin yCenter]
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
puts "Tile input diodes: $diodes"

# GLOBAL ROUTE
# The route must close without overflow before any detailed routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file route.congestion.rpt]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_beside_synchronizer $reset_synchronizer $hold_margin [port_net $scan_enable]
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement

# FILL
# Plain fill cells only, placed ahead of the detailed route, because the
# kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [report_file route.drc.rpt] -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
check_antennas -report_file [report_file route.antenna.rpt]

# REPORTS
write_stage route
report_routed_design route [setup_slack_limit] $hold_slack_limit
commit_stage route
