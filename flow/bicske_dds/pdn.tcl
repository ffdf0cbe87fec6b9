# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# One TopMetal1 strap pair runs down the middle of the channel between the
# SRAM columns, to feed the rows there. The first TopMetal2 strap stays a
# wide line's spacing inside the ring. The TopMetal2 straps, the block's
# supply pins, run out to the east and west edges, because the chip can only
# join them on that layer, from the side.
set channel_centre [expr {($channel_x0 + $channel_x1) / 2 - $left}]
set vertical_strap_offset [expr {fmod($channel_centre - $strap_width - $strap_spacing / 2, \
  $vertical_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $vertical_strap_pitch -offset $vertical_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $horizontal_strap_pitch -offset [expr {$wide_line_spacing + $ring_offset}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TILES
# The tile's supply pins are TopMetal1 straps, joined by vias from the
# TopMetal2 straps that cross it.
define_pdn_grid -name tiles -macro -cells $blocks -grid_over_boundary
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

# SRAMS
# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross them
# and rise to the TopMetal1 straps.
define_pdn_grid -name memories -macro -cells $memories -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $memory_stripe_width \
  -spacing $memory_stripe_spacing -pitch $memory_stripe_pitch -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
