# Deliberate test bug: sends scan_en of a level through a chain of delay
# cells ahead of its buffer tree, placed and routed in the final database, and
# writes the final DEF that sign-off reads.
foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join $::env(FLOW_ROOT) flow $::env(FLOW_LEVEL) setup.tcl]
set count $::env(FAULT_DELAY_CELLS)
set delay_cell sg13g2_dlygate4sd3_1

read_libraries slow
read_db [level_file final final.odb]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# DETOUR
set port [port_net $scan_enable]
set loads [lmap iterm [$port getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {![llength $loads]} {
  error "$scan_enable drives no cell"
}
lassign [pin_location [lindex $loads 0]] x y
$port setDoNotTouch 0
foreach iterm $loads {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
set master [[ord::get_db] findMaster $delay_cell]
set net $port
for {set index 0} {$index < $count} {incr index} {
  set cell [odb::dbInst_create $block $master scan_enable_detour_$index]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block scan_enable_detour_$index]
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
foreach iterm $loads {
  $iterm connect $net
}
global_connect
puts "$scan_enable: $count cells of $delay_cell ahead of [llength $loads] loads"

# PLACE AND ROUTE
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
write_def [level_file final final.def]
