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
# pins. The core clock flops are taken in bands across the die and cut into
# four chains, each of which goes on through the same chain of every tile.
global_placement -skip_io -density $place_density
set clock_flops {clk {} pclk {}}
foreach inst [scan_flops] {
  set clock [clock_port $inst]
  if {![dict exists $clock_flops $clock]} {
    error "flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend clock_flops $clock $inst
}
set core_chains [cut_chains [band_order [dict get $clock_flops clk] $scan_band $synchronizer_pattern] \
  $tile_scan_chains $synchronizer_pattern]
set apb_chain [band_order [dict get $clock_flops pclk] $scan_band $synchronizer_pattern]
set tile_chains [read_chains [block_view_file [lindex $blocks 0] scan chains.txt]]

set block [ord::get_db_block]
set listed {}
set index 0
foreach chain $core_chains {
  set net [stitch_chain [port_net scan_in\[$index\]] $chain]
  set names [lmap inst $chain { $inst getName }]
  foreach tile $tile_names {
    set inst [$block findInst $tile]
    reconnect [$inst findITerm scan_in\[$index\]] $net
    set net [instance_output_net $inst scan_out\[$index\]]
    foreach name [dict get $tile_chains $index] {
      lappend names $tile/$name
    }
  }
  drive_port scan_out\[$index\] $net $scan_buffer
  lappend listed $names
  incr index
}
set net [stitch_chain [port_net scan_in\[$index\]] $apb_chain]
drive_port scan_out\[$index\] $net $scan_buffer
lappend listed [lmap inst $apb_chain { $inst getName }]
global_connect
write_chains [level_file scan chains.txt] $listed

# The placer's own repair would buffer the scan enable by slew alone. Its
# net is held until the planned tree below takes it over.
[port_net $scan_enable] setDoNotTouch 1

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
place_clock_gates

# SPARE CELLS
# Clusters in the register file, the APB side and along the DAC registers,
# each at the centre of a group of that unit's flops. They come after the
# stitch, so that no spare flop joins a chain, and are legalized with the
# rest.
set spare_units [list u_core_regs regs 4 $spare_change_mix u_apb_regs apb 2 $spare_cells \
  u_dac_out dac 8 $spare_change_mix]
set spare_clusters {}
foreach {module label count mix} $spare_units {
  set index 0
  foreach centre [group_centres [module_flops $module] $count] {
    lappend spare_clusters [list spare_${label}_$index {*}$centre $mix]
    incr index
  }
}
add_spares $spare_clusters

# PORT BUFFERS
# Every port that switches gets a buffer of its own.
estimate_parasitics -placement
buffer_ports

# RESET TREE
# The core reset synchronizer moves to the centre of its loads. Its output
# feeds a planned tree to the top's registers and a balanced branch of its
# own to the four tile reset pins, because each tile's tree follows that
# pin within the same cycle.
set synchronizer [reset_synchronizer $reset_synchronizer]
set reset_root [[[lindex $synchronizer end] getFirstOutput] getNet]
set reset_pins [lindex [net_loads $reset_root] 0]
set tile_reset_pins {}
set other_pins {}
foreach iterm $reset_pins {
  if {[[$iterm getInst] getName] in $tile_names} {
    lappend tile_reset_pins $iterm
  } else {
    lappend other_pins $iterm
  }
}
lassign [reset_pins_apart $other_pins] register_reset_pins data_pins
# Timing-driven placement buffers the port's wire beside the synchronizer's
# first place, which may lie 900 um from where it moves. Those buffers move
# with it, or the wire runs there and back.
set port_buffers {}
foreach buffer [drivers_to_registers [list [[[lindex $synchronizer 0] findITerm D] getNet]]] {
  set net [[$buffer getFirstInput] getNet]
  if {[llength [$net getBTerms]]} {
    set port_buffers [lindex [net_loads $net] 1]
  }
}
move_to [concat $synchronizer $port_buffers] [centroid $reset_pins]
# Data loads, such as the APB side's synchronizer 1.1 mm away, hang on a
# buffer of their own beside the mux, so that repair can drive their wire
# while the tree's root net stays as planned.
set data_buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $reset_data_buffer] \
  core_reset_data_buffer]
[$data_buffer getFirstInput] connect $reset_root
[$data_buffer findITerm X] connect [odb::dbNet_create [ord::get_db_block] core_reset_data]
move_to $data_buffer [centroid $reset_pins]
$data_buffer setDoNotTouch 1
foreach iterm $data_pins {
  reconnect $iterm [[$data_buffer findITerm X] getNet]
}

build_buffer_tree $reset_root $tile_reset_pins $tile_reset_fanout $tile_reset_buffers tile_reset
build_buffer_tree $reset_root $register_reset_pins $reset_fanout $reset_buffers core_reset

# The port's wire to the synchronizer is held as well. Left to repair, it
# became a chain of 17 buffers that ran 1 mm east along the bottom rows and
# back, and the scan-mode path from rst_n missed its bound by 0.58 ns.
[[[lindex $synchronizer 0] findITerm D] getNet] setDoNotTouch 1

# SCAN ENABLE TREE
# scan_en reaches every scan flop, every clock gate's test enable and the
# four tiles. The functional mode, the only one read here, holds it low, and
# the shift mode times it only once the clock tree is built, so it gets a
# planned tree like the resets', which later repair leaves alone.
set scan_enable_root [port_net $scan_enable]
build_buffer_tree $scan_enable_root [lindex [net_loads $scan_enable_root] 0] $scan_enable_fanout \
  $scan_enable_buffers scan_enable

# READ DATA NETS
# Nothing may stand between an SRAM's A_DOUT and its read data register. The
# base top's one-cycle read leaves about one gate of margin, and repair put
# two inverters on one of the derivative's two-cycle nets, where the scan
# capture check no longer found the register loading the SRAM. Every later
# repair leaves these nets alone.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $memories} {
    foreach net [pin_nets $inst A_DOUT*] {
      $net setDoNotTouch 1
    }
  }
}

# REPAIR
# scan_mode is held by case analysis in both modes, and repair buffers it
# only with -case_ports.
repair_design -case_ports
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Buffers that repair put between the chain head and tile 0 join its region
set tile0 [[ord::get_db_block] findInst [lindex $tile_names 0]]
join_region chain_head [drivers_to_registers [pin_nets $tile0 chain_in*]]

# CHAIN HEAD INPUTS
# The merge's selection stands in the middle of the band, and each chain
# head bit came from there over 1.1 to 1.5 mm of wire on one driver, which
# repair left alone because the flow timed the path with margin. Every net
# of the chain head's input logic, up to a few gates back from its region,
# whose driver stands that far from the loads on the way gets a chain of
# repeaters, evenly spaced towards those loads and held against later
# repair.
set block [ord::get_db_block]
set region_insts {}
foreach inst [[$block findRegion chain_head] getRegionInsts] {
  dict set region_insts [$inst getName] 1
}
set pending {}
dict for {name flag} $region_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      dict lappend pending [$net getName] $iterm
    }
  }
}
set repeater_master [[ord::get_db] findMaster $chain_head_repeater]
set repeaters {}
set repeated 0
for {set level 0} {$level < $chain_head_repeat_depth && [dict size $pending]} {incr level} {
  set next {}
  dict for {name loads} $pending {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [dict exists $region_insts [[$driver getInst] getName]]} {
      continue
    }
    # Gates ahead of the driver come next, registers end the cone
    set inst [$driver getInst]
    if {[$inst findITerm CLK] eq "NULL" && ![$inst isDoNotTouch]} {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL" && ![$input isDoNotTouch]} {
          dict lappend next [$input getName] $iterm
        }
      }
    }
    lassign [pin_location $driver] x0 y0
    lassign [centroid $loads] x1 y1
    set length [micron [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$length < $chain_head_repeat_length} {
      continue
    }
    # The last repeater first, beside the loads, and each earlier one drives the next
    set count [expr {int(ceil($length / $chain_head_repeat_spacing)) - 1}]
    set pins $loads
    for {set index $count} {$index >= 1} {incr index -1} {
      set share [expr {double($index) / ($count + 1)}]
      set label chain_head_repeat_${repeated}_$index
      set buffer [odb::dbInst_create $block $repeater_master ${label}_buffer]
      [$buffer getFirstInput] connect $net
      [$buffer findITerm X] connect [odb::dbNet_create $block $label]
      foreach iterm $pins {
        reconnect $iterm [[$buffer findITerm X] getNet]
      }
      $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
      $buffer setPlacementStatus PLACED
      set pins [list [$buffer getFirstInput]]
      lappend repeaters $buffer
    }
    incr repeated
  }
  set pending $next
}
foreach buffer $repeaters {
  $buffer setDoNotTouch 1
}
global_connect
puts "Chain head inputs: [llength $repeaters] repeaters on $repeated nets"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placed_design {VDD VSS}
keep_port_buffers
check_spares [lmap cluster $spare_clusters { lindex $cluster 0 }]

# REPORTS
report_placed_design place [setup_slack_limit]
report_scan_enable place $scan_enable {}

save_stage place
write_def [level_file placed.def]
