foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_scenes cts

# GLOBAL ROUTE
# The route must close without overflow before any detailed routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file route.congestion.rpt]

# REPAIR ON GLOBAL ROUTES
# Wires are priced from the placement, not from the global routes. Those
# join the pins through the centres of 7.2 um gcells, which gives the
# tile's short nets about twice their extracted capacitance.
estimate_parasitics -placement
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
check_clock_gates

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
write_def [level_file routed.def]
report_routed_design route [setup_slack_limit] $hold_slack_limit
commit_stage route
