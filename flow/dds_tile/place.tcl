foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan
read_constraints $::env(FLOW_SDC)
source $rc_settings
set_dont_use $dont_use
check_timing_setup

# SCAN CHAINS
# The chains are stitched by location after a first placement without the
# pins. Each chain takes a vertical strip of the tile, up its west half and
# down its east half, so that both ends lie by the south pins.
global_placement -skip_io -density $place_density
set chains [strip_chains [scan_flops] $scan_chains $scan_band $synchronizer_pattern]
set index 0
foreach chain $chains {
  set last [stitch_chain [port_net scan_in\[$index\]] $chain]
  drive_port scan_out\[$index\] $last $scan_buffer
  incr index
}
global_connect
write_chains [level_file scan chains.txt] [lmap chain $chains { lmap inst $chain { $inst getName } }]

# The placer's own repair would buffer the scan enable by slew alone. Its
# net is held until the planned tree below takes it over.
[port_net $scan_enable] setDoNotTouch 1

# PINS
# The south pins move next to their registers and chain ends. The chain
# and clock pins stay fixed, and frozen pins stay where their table puts them.
if {$pin_source eq "query"} {
  place_free_pins
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS
# A grid of clusters over the core. They come after the stitch, so that no
# spare flop joins a chain, and are legalized with the rest.
set spare_columns 3
set spare_rows 4
set spare_clusters {}
foreach centre [grid_centres $spare_columns $spare_rows] {
  lassign $centre column row x y
  lappend spare_clusters [list spare_${column}_$row $x $y]
}
add_spares $spare_clusters

# PORT BUFFERS
# Every port that switches gets a buffer of its own.
estimate_parasitics -placement
buffer_ports

# RESET TREE
# The flops' reset pins hang on a planned tree from the rst_n pin, whose
# root buffer is the port's own.
set reset_root [port_net rst_n]
build_buffer_tree $reset_root [lindex [net_loads $reset_root] 0] $reset_fanout $reset_buffers reset_tree

# SCAN ENABLE TREE
# scan_en reaches every scan flop and every clock gate's test enable. The
# functional mode, the only one read here, holds it low, and the shift mode
# times it only once the clock tree is built, so it gets a planned tree like
# the reset's, which later repair leaves alone.
set scan_enable_root [port_net $scan_enable]
build_buffer_tree $scan_enable_root [lindex [net_loads $scan_enable_root] 0] $scan_enable_fanout \
  $scan_enable_buffers scan_enable

# REPAIR
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placed_design {VDD VSS}
keep_port_buffers
check_spares [lmap cluster $spare_clusters { lindex $cluster 0 }]
check_clock_gates

# REPORTS
report_placed_design place [setup_slack_limit]
report_scan_enable place $scan_enable {}

save_stage place
write_def [level_file placed.def]
