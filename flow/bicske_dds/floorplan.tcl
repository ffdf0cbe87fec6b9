foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

open_netlist
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [micron [[$db findMaster sg13g2_inv_1] getWidth]]
set row_height [micron [[$db findMaster sg13g2_inv_1] getHeight]]

# OUTLINE
# The tile row sets the width. The south band below it holds the SRAM block
# and the top's own cells, and its height is derived from them.
set tile_master [$db findMaster [lindex $blocks 0]]
set tile_width [micron [$tile_master getWidth]]
set tile_height [micron [$tile_master getHeight]]
set memory_master [$db findMaster [lindex $memories 0]]
set memory_width [micron [$memory_master getWidth]]
set memory_height [micron [$memory_master getHeight]]
set tile_count [llength $tile_names]
lassign $core_margin bottom top left right

# Scan twin area of instances, the form they take after the scan swap
proc scan_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  return $area
}

# West strip: tile 0's chain head at the placement density, over the height
# of its region beside the chain pins. The east strip and the bottom gap hold
# no cells and shrink to the halos.
set tile0 [$block findInst [lindex $tile_names 0]]
set pin_heights {}
foreach mterm [$tile_master getMTerms] {
  if {[string match chain_in* [$mterm getName]]} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_heights [micron [$box yCenter]]
      }
    }
  }
}
set chain_head_height [expr {[tcl::mathfunc::max {*}$pin_heights] - [tcl::mathfunc::min {*}$pin_heights] \
  + 2 * $chain_head_margin}]
set chain_head_area [scan_area [drivers_to_registers [pin_nets $tile0 chain_in*]]]
set west_strip [snap_up [expr {$chain_head_area * (1 + $placement_growth) / $place_density \
  / $chain_head_height + $tile_halo}] $site_width]
set east_strip $tile_halo
set memory_bottom_gap $memory_halo

set core_width [snap_up [expr {$west_strip + $tile_count * $tile_width \
  + ($tile_count - 1) * $tile_channel + $east_strip}] $site_width]

# With frozen pins the die is the released one. The west strip gives way to
# its width and the row channel below to its height, so that the tiles and
# SRAMs stand where the release had them when the logic has changed a little.
# A level other than the frozen one keeps the width and its own released
# height.
if {$pin_placement eq "frozen"} {
  lassign $frozen_die frozen_width frozen_height
  set frozen_core_width [expr {$frozen_width - $left - $right}]
  puts [format "Derived core width %.2f um, west strip %.2f um" $core_width $west_strip]
  set west_strip [expr {$west_strip + $frozen_core_width - $core_width}]
  set core_width $frozen_core_width
  if {$west_strip < $tile_halo} {
    error "the frozen die leaves no west strip"
  }
}
set memory_block_width [expr {2 * $memory_width + $memory_column_channel}]
if {$memory_block_width > $core_width} {
  error "the SRAM block is wider than the core"
}
set block_x [snap [expr {$left + ($core_width - $memory_block_width) / 2}] 0.48]
set block_x1 [expr {$block_x + $memory_block_width}]

set cell_area [scan_area [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set inst
}]]
set needed_area [expr {$cell_area * (1 + $placement_growth) / $place_density}]

# Band gap: tile pins above the SRAM block reach the logic only by running
# west or east above it, so the band holds one free track for each of them.
set tracks_per_um 0.0
foreach {layer adjustment} $routing_adjustments {
  if {$layer in $bus_layers} {
    set pitch [micron [[[$db getTech] findLayer $layer] getPitchY]]
    set tracks_per_um [expr {$tracks_per_um + (1 - $adjustment) / $pitch}]
  }
}
set buses 0
set x [expr {$left + $west_strip}]
foreach name $tile_names {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_x [expr {$x + [micron [$box xCenter]]}]
        if {[micron [$box yMin]] < 1.0 && $pin_x > $block_x - $memory_halo && $pin_x < $block_x1 + $memory_halo} {
          incr buses
        }
      }
    }
  }
  set x [expr {$x + $tile_width + $tile_channel}]
}
set tile_band_gap [snap_up [expr {$tile_halo + $memory_halo + $buses / $tracks_per_um}] $row_height]

# Row channel: the strips west and east of the SRAM block take cells over
# the whole band, the channel between the SRAM rows over the block's width.
# Halos and the soft blockages above and below the block are left out.
set side_width [expr {$core_width - $memory_block_width - 2 * $memory_halo}]
set fixed_height [expr {$memory_bottom_gap + 2 * $memory_height + $tile_band_gap}]
set memory_row_channel [snap_up [expr {($needed_area - $side_width * $fixed_height \
  + 2 * $memory_halo * $memory_block_width) / ($side_width + $memory_block_width)}] $row_height]
set south_band [expr {$fixed_height + $memory_row_channel}]

set core_height [snap_up [expr {$south_band + $tile_height}] $row_height]
if {$pin_placement eq "frozen" && ($design eq $frozen_level || [dict exists $released_heights $design])} {
  if {$design ne $frozen_level} {
    set frozen_height [dict get $released_heights $design]
  }
  set frozen_core_height [expr {$frozen_height - $bottom - $top}]
  puts [format "Derived core height %.2f um, row channel %.2f um" $core_height $memory_row_channel]
  set memory_row_channel [expr {$memory_row_channel + $frozen_core_height - $core_height}]
  set south_band [expr {$fixed_height + $memory_row_channel}]
  set core_height $frozen_core_height
}
set die_width [expr {$left + $core_width + $right}]
set die_height [expr {$bottom + $core_height + $top}]
puts [format "Chain head %.0f um2 over %.2f um, west strip %.2f um" $chain_head_area $chain_head_height $west_strip]
puts [format "Cells %.0f um2, %.0f um2 needed at placement; %d tile pins over the SRAM block on %.2f tracks/um" \
  $cell_area $needed_area $buses $tracks_per_um]
puts [format "Side strips %.2f um wide over %.2f um take %.0f um2, the row channel the rest" \
  $side_width $fixed_height [expr {$side_width * $fixed_height}]]
puts [format "South band %.2f um: bottom gap %.2f, SRAMs 2 x %.2f, row channel %.2f, band gap %.2f" \
  $south_band $memory_bottom_gap $memory_height $memory_row_channel $tile_band_gap]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" $core_width $core_height \
  $die_width $die_height [expr {$die_width * $die_height}]]
if {[dict exists $die_area_goals $design]} {
  set die_area_goal [dict get $die_area_goals $design]
  set die_area_margin [expr {$die_area_goal - $die_width * $die_height}]
  puts [format "Die area goal %.0f um2, %.0f um2 to spare" $die_area_goal $die_area_margin]
  if {$die_area_margin < 0} {
    error "the derived die is over its goal of $die_area_goal um2"
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
make_routing_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TILES
# Origins on the 0.48 by 0.42 grid keep the tile pins on the top's tracks.
set tile_y [expr {$bottom + $core_height - $tile_height}]
set x [expr {$left + $west_strip}]
foreach name $tile_names {
  place_macro -macro_name $name -location [list [snap $x 0.48] [snap $tile_y 0.42]] -orientation R0
  set x [expr {$x + $tile_width + $tile_channel}]
}

# SRAM BLOCK
# The upper row keeps its pins on the bottom edge and the lower row is
# mirrored, so both face the channel between them.
set lower_y [snap [expr {$bottom + $memory_bottom_gap}] 0.42]
set upper_y [snap [expr {$lower_y + $memory_height + $memory_row_channel}] 0.42]
set east_x [snap [expr {$block_x + $memory_width + $memory_column_channel}] 0.48]
set memory_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $memories} {
    lappend memory_insts [$inst getName]
  }
}
if {[llength $memory_insts] != [llength $memory_slots]} {
  error "found [llength $memory_insts] SRAMs for [llength $memory_slots] places"
}
foreach name [lsort -dictionary $memory_insts] slot $memory_slots {
  switch $slot {
    west_upper { place_macro -macro_name $name -location [list $block_x $upper_y] -orientation R0 }
    west_lower { place_macro -macro_name $name -location [list $block_x $lower_y] -orientation MX }
    east_upper { place_macro -macro_name $name -location [list $east_x $upper_y] -orientation R0 }
    east_lower { place_macro -macro_name $name -location [list $east_x $lower_y] -orientation MX }
  }
}
# Rows in the channels between tiles are cut, because no strap reaches them.
cut_rows -halo_width_x [expr {$tile_channel / 2}] -halo_width_y $memory_halo

# KEEP-OUTS
# No vertical route crosses an SRAM, so logic beside the block would reach
# the row channel only by a detour. The placer keeps out of the column
# channel beside the SRAMs, which carries the clock trunk, reset and test
# wiring, and of the bands below and above the block. The logic then sits
# in the row channel and west and east of the block.
set block_x1 [expr {$east_x + $memory_width}]
set upper_top [expr {$upper_y + $memory_height}]
soft_blockage [expr {$block_x + $memory_width}] $lower_y $east_x [expr {$lower_y + $memory_height}]
soft_blockage [expr {$block_x + $memory_width}] $upper_y $east_x $upper_top
soft_blockage $block_x $bottom $block_x1 $lower_y
soft_blockage $block_x $upper_top $block_x1 $tile_y

# PINS
# clk and rst_n enter at the foot of the channel between the SRAM columns,
# with the scan pins beside them. DAC bits of channels 0 and 1 leave west of
# the SRAM block and those of channels 2 and 3 east of it. The link pins
# stay below the chain head and the APB pins below the tile row, so that
# their wires do not run along the narrow strips beside the tiles.
set chain_head_bottom [expr {$tile_y + [tcl::mathfunc::min {*}$pin_heights] - $chain_head_margin}]
set chain_head_top [expr {$chain_head_bottom + $chain_head_height}]
set channel_x0 [expr {$block_x + $memory_width}]
set channel_x1 $east_x
if {$pin_placement eq "frozen"} {
  place_frozen_pins
} else {
  set foot_x [snap [expr {($channel_x0 + $channel_x1) / 2}] 0.48]
  foreach name $foot_pins {
    place_pin -pin_name $name -layer [lindex $vertical_pin_layers 0] -location [list $foot_x 0] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set foot_x [expr {$foot_x + 1.92}]
  }
  set low_dac {}
  set high_dac {}
  foreach port [get_ports $dac_pins*] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit < 64} {
      lappend low_dac $name
    } else {
      lappend high_dac $name
    }
  }
  set_io_pin_constraint -pin_names [lmap port [get_ports $west_pins] { get_full_name $port }] \
    -region left:$bottom-$chain_head_bottom
  set_io_pin_constraint -pin_names [lmap port [get_ports $east_pins] { get_full_name $port }] \
    -region right:$bottom-$tile_y
  set_io_pin_constraint -pin_names [lmap port [get_ports $centre_pins] { get_full_name $port }] \
    -region bottom:[expr {$channel_x0 + 2}]-[expr {$channel_x1 - 2}]
  set_io_pin_constraint -pin_names $low_dac -region bottom:$left-[expr {$block_x - 10}]
  set_io_pin_constraint -pin_names $high_dac \
    -region bottom:[expr {$east_x + $memory_width + 10}]-[expr {$left + $core_width}]
  place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
    {*}[concat {*}[lmap edge $pin_exclusions { list -exclude $edge }]] \
    -corner_avoidance $pin_corner_avoidance -min_distance 2
}

# SCAN
replace_scan_flops $scan_twins $scan_enable

# READ DATA REGISTERS
# Each SRAM's read data registers are held in a strip along its data outputs,
# so that the long wires to the players and the register file come after
# the register. The SRAM's late output leaves no time for them before it.
# The strip spans the output pins, starts on the first whole row past the
# SRAM's halo and is as deep as the registers need at the placement density.
foreach name [lsort -dictionary $memory_insts] {
  set memory [$block findInst $name]
  set registers [pin_registers $memory A_DOUT*]
  set outputs [llength [pin_nets $memory A_DOUT*]]
  if {[llength $registers] != $outputs} {
    error "$name drives [llength $registers] registers from $outputs data outputs"
  }
  lassign [pin_box $memory A_DOUT*] x0 y0 x1 y1
  set x0 [snap $x0 $site_width]
  set x1 [snap $x1 $site_width]
  set area 0.0
  foreach inst $registers {
    set area [expr {$area + [micron [[$inst getMaster] getWidth]] * $row_height}]
  }
  set depth [expr {ceil($area / ($x1 - $x0) / $place_density / $row_height) * $row_height}]
  if {$y1 < [micron [[$memory getBBox] yCenter]]} {
    set edge [expr {$bottom + floor(($y0 - $memory_halo - $bottom) / $row_height + 1e-9) * $row_height}]
    set region_y0 [expr {$edge - $depth}]
    set region_y1 $edge
  } else {
    set edge [expr {$bottom + ceil(($y1 + $memory_halo - $bottom) / $row_height - 1e-9) * $row_height}]
    set region_y0 $edge
    set region_y1 [expr {$edge + $depth}]
  }
  hold_in_region [lindex [split $name .] 0]_read_data $registers $x0 $region_y0 $x1 $region_y1
}

# SELF-TEST SEQUENCER
# Its address and control registers drive the BIST port group of all four
# SRAMs, whose address pins lie at the middle of each SRAM. They are held
# in a box at the middle of the row channel between the SRAM columns, so
# that each branch of those nets runs about 430 um. Left to the placer, the
# sequencer stood beside the register file at the east end.
set sequencer {}
foreach inst [module_registers $self_test_module] {
  if {[string first .g_lane [string map {\\ {}} [$inst getName]]] < 0} {
    lappend sequencer $inst
  }
}
set channel_middle_x [expr {($block_x + $block_x1) / 2}]
set channel_middle_y [expr {$lower_y + $memory_height + $memory_row_channel / 2}]
set side [snap_up [expr {sqrt([scan_area $sequencer] / $self_test_density)}] $row_height]
hold_in_region self_test_sequencer $sequencer [snap [expr {$channel_middle_x - $side / 2}] $site_width] \
  [expr {$channel_middle_y - $side / 2}] [snap [expr {$channel_middle_x + $side / 2}] $site_width] \
  [expr {$channel_middle_y + $side / 2}]

# LINK PIN REGISTERS
# The link receiver's pin registers are held in a strip along the link pins,
# as deep as they need at the placement density. Left to the placer they
# moved towards their loads, up to 1.8 mm east, and the port paths came
# within 0.31 ns of the 4.88 ns budget.
set link_registers {}
foreach port [get_ports $west_pins] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {[get_property $port direction] eq "input"} {
    foreach iterm [lindex [net_loads $net] 0] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend link_registers [$iterm getInst]
      }
    }
  } else {
    lappend link_registers {*}[drivers_to_registers [list $net]]
  }
}
set link_registers [lsort -unique $link_registers]
set area 0.0
foreach inst $link_registers {
  set area [expr {$area + [micron [[$inst getMaster] getWidth]] * $row_height}]
}
set depth [snap_up [expr {$area * (1 + $placement_growth) / $place_density \
  / ($chain_head_bottom - $bottom)}] $site_width]
hold_in_region link_pins $link_registers $left $bottom [expr {$left + $depth}] $chain_head_bottom

# CHAIN HEAD
# The registers that drive tile 0's chain_in pins, with any buffers on the
# way, are held beside those pins. The region is made after the scan swap,
# which replaces the instances.
hold_in_region chain_head [drivers_to_registers [pin_nets $tile0 chain_in*]] $left \
  $chain_head_bottom \
  [expr {[micron [[$tile0 getBBox] xMin]] - $tile_halo}] $chain_head_top

# STRIPS BESIDE THE TILE ROW
# The strip beside tile 0 above its chain head, and the strip beside tile 3,
# are kept free of logic. Logic there reaches the south band only through
# the foot of the strip, past tile 0's chain pins, where it crowded the
# vertical layers.
set core_top [expr {$bottom + $core_height}]
set tile_row_x1 [micron [[[$block findInst [lindex $tile_names end]] getBBox] xMax]]
soft_blockage $left $chain_head_top [micron [[$tile0 getBBox] xMin]] $core_top
soft_blockage $tile_row_x1 $tile_y [expr {$left + $core_width}] $core_top

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

save_stage floorplan
