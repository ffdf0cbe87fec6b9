foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

open_netlist
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [micron [[$db findMaster sg13g2_inv_1] getWidth]]
set row_height [micron [[$db findMaster sg13g2_inv_1] getHeight]]

# CORE SIZE
# The core is sized for the cells after the scan swap and the repair
# buffers of placement, at the target utilization and aspect ratio.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set core_area [expr {$cell_area * (1.0 + $growth_allowance) / $target_utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
lassign $core_margin bottom top left right
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Cell area %.0f um2 needs a core of %.2f x %.2f um" $cell_area $core_width $core_height]
if {$pin_source eq "frozen"} {
  lassign $frozen_die die_width die_height
  set die_height [expr {$die_height + $frozen_die_added_rows * $row_height}]
  set core_width [expr {$die_width - $left - $right}]
  set core_height [expr {$die_height - $bottom - $top}]
  puts [format "Frozen die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
} else {
  set die_width [expr {$left + $core_width + $right}]
  set die_height [expr {$bottom + $core_height + $top}]
  puts [format "Die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
make_routing_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CHAIN PINS
# Bit i of chain_in and chain_out sits on one track at both edges, so the
# top joins neighbouring tiles with straight wires. Bits alternate between
# the two layers and fall back to Metal3 under a Metal5 stripe.
set chain_width [llength [get_ports [lindex $chain_ports 0]*]]
set blocked_low [expr {$mesh_offset - 0.42}]
set blocked_high [expr {$mesh_offset + 2 * $mesh_width + $mesh_spacing + 0.42}]
set y $chain_corridor_start
for {set bit 0} {$bit < $chain_width} {incr bit} {
  set layer [lindex $chain_layers [expr {$bit % 2}]]
  set stripe_phase [expr {fmod($y - $bottom, $mesh_pitch)}]
  if {$layer eq "Metal5" && $stripe_phase >= $blocked_low && $stripe_phase <= $blocked_high} {
    set layer Metal3
  }
  foreach port $chain_ports x [list 0 $die_width] {
    place_pin -pin_name $port\[$bit\] -layer $layer -location [list $x $y] \
      -pin_size [list $chain_pin_length 0.2] -force_to_die_boundary
  }
  set y [expr {$y + $chain_bit_pitch}]
}
set chain_corridor_end [expr {$y - $chain_bit_pitch}]
puts [format "Chain corridor %.2f to %.2f um" $chain_corridor_start $chain_corridor_end]

# SOUTH PINS
# A first guess on the south edge with clk at its middle. Placement moves
# them next to their registers. A frozen table puts every pin, the chain
# pins too, back where the release it was written from had them.
if {$pin_source eq "frozen"} {
  place_frozen_pins
} else {
  place_pin -pin_name clk -layer [lindex $vertical_pin_layers 0] \
    -location [list [snap [expr {$die_width / 2}] $site_width] 0] -pin_size {0.2 1.0} \
    -force_to_die_boundary
  set south_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lindex [split $name \[] 0] ni $chain_ports && $name ne "clk"} {
      lappend south_ports $name
    }
  }
  set_io_pin_constraint -pin_names $south_ports -region bottom:*
  place_free_pins
}

# SCAN
replace_scan_flops $scan_twins $scan_enable

# CHAIN REGISTER
# The chain register lies along the west edge beside the corridor, and its
# outputs cross the tile to the east pins.
set chain_out_nets [lmap port [get_ports [lindex $chain_ports 1]*] {
  [$block findBTerm [get_full_name $port]] getNet
}]
hold_in_region chain_register [drivers_to_registers $chain_out_nets] $left \
  [expr {$chain_corridor_start - $chain_region_margin}] [expr {$left + $chain_region_width}] \
  [expr {$chain_corridor_end + $chain_region_margin}]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

save_stage floorplan
write_def [level_file floorplan.def]
