# DESIGN
# The base top and its 512-segment derivative run these scripts. Each takes
# the SRAM masters that its own netlist instantiates.
set design $::env(FLOW_LEVEL)
if {[info exists ::env(FLOW_NETLIST)] && $::env(FLOW_NETLIST) ne ""} {
  set netlist $::env(FLOW_NETLIST)
} else {
  set netlist [file join $::env(FLOW_BUILD) $design synth synth.v]
}
set in [open $netlist]
set memories [lsort -unique [regexp -all -inline {\mRM_IHPSG13_1P_\w+(?=\s)} [read $in]]]
close $in
if {![llength $memories]} {
  error "$netlist instantiates no SRAM"
}
set blocks {dds_tile}
set rc_settings [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set gate_register_limit 64             ;# registers on one gate, reported above it

# FLOORPLAN
# Pins are placed by query from the data flow. The frozen pins and die of a
# released layout (frozen_pins.tcl, written by scripts/freeze_pins.py) bind
# only where pin_placement is frozen.
set pin_placement frozen
if {$pin_placement eq "frozen"} {
  source [file join [file dirname [info script]] frozen_pins.tcl]
}
# The frozen die is the base top's. The derivative keeps its width and pins,
# and its height is that of its release 2.1 outline, which the derivation
# gave from its SRAMs and logic then.
set frozen_level bicske_dds
set released_heights {bicske_dds_512 1738.80}  ;# um, die heights of other levels
set die_area_goals {bicske_dds_512 3900000}  ;# um2, the specification's goal of a derived die
set core_margin {41.58 41.58 40.32 40.32}  ;# bottom top left right, room for the ring
set site CoreSite
set min_routing_layer Metal1
set max_routing_layer Metal5
set tile_names {u_tile0 u_tile1 u_tile2 u_tile3}
set tile_channel 20.16                     ;# between neighbouring tiles
set tile_halo 5.04
set memory_column_channel 80.64            ;# clock trunk, reset, test and player wiring
set memory_halo 5.04
set memory_slots {west_upper west_lower east_upper east_lower}

# SOUTH BAND
# The row channel makes room for the top's own cells at the placement
# density, and the band gap for the tile buses on the horizontal layers'
# free tracks.
set placement_growth 0.22                  ;# cell area added from the scan netlist to the placed stage
set bus_layers {Metal3 Metal5}

# PINS
set west_pins {link_*}
set east_pins {apb_* pclk presetn}
set foot_pins {clk rst_n}
set centre_pins {scan_*}
set dac_pins dac_data
set horizontal_pin_layers {Metal3 Metal5}
set vertical_pin_layers {Metal2 Metal4}
set pin_exclusions {top:*}
set pin_corner_avoidance 45.0              ;# keeps pins beside the core, clear of the ring corners

# SCAN
set scan_enable scan_en
set tile_scan_chains 4                     ;# core clock chains, each through every tile
set scan_band 30.0                         ;# height of the bands that chains sweep
set scan_buffer sg13g2_buf_2
set synchronizer_pattern *first_stage*
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# POWER GRID
set supply_pin_layer TopMetal2
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set rail_width 0.44
set strap_width 4.0
set strap_spacing 4.0
set vertical_strap_pitch 78.72
set horizontal_strap_pitch 75.6
set memory_stripe_width 2.0
set memory_stripe_spacing 2.0
set memory_stripe_pitch 20.0
set wide_line_spacing 5.0                  ;# TopMetal2 lines over 5 um wide, TM2.bR

# PLACEMENT
set place_density 0.6
# The derivative's nets run as the base top's, for which the wire values
# of the estimates were fitted.
if {![dict exists $estimate_wires $design]} {
  dict set estimate_wires $design [dict get $estimate_wires bicske_dds]
}
set chain_head_margin 30.0                 ;# region around tile 0's chain corridor
set chain_head_repeat_length 600.0         ;# um from driver to loads, nets into the chain head
set chain_head_repeat_spacing 400.0
set chain_head_repeat_depth 1              ;# gates back from the chain head's region, 1 for its own input nets
set chain_head_repeater sg13g2_buf_4
set self_test_module u_mbist
set self_test_density 0.4                  ;# the sequencer's box leaves room for its gates
set setup_slack_share 0.05                 ;# worst setup slack at a stage, of the core period
set hold_slack_limit 0.0
set eco_setup_slack_limit 0.060            ;# the ECO leaves no setup within 40 ps of the goal of 0.100
set eco_hold_slack_limit 0.050             ;# nor hold below the goal of 0.040 with 10 ps for sign-off's extraction

# SPARE CELLS
# Clusters in the register file and along the DAC registers hold more of the
# kinds that release 1.3's change used up there (mux2, nand2, nor2b) than
# the level's mix. The APB side keeps that one.
set spare_change_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_and2_1 6
  sg13g2_a22oi_1 2
  sg13g2_nor2b_1 4
  sg13g2_inv_2 2
  sg13g2_buf_2 2
  sg13g2_nand2_1 3
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_a221oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 4
}

# SCAN ENABLE TREE
set scan_enable_fanout 8                   ;# the cells' fanout limit
# Leaves next to an SRAM may route around it, so they are one size up from
# the tile's.
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# leaf level first

# RESET TREE
set reset_synchronizer u_core_reset
set reset_fanout 8                         ;# the cells' fanout limit binds this tree too
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# leaf level first
set tile_reset_fanout 2                    ;# an H of two pairs over the tile row
set tile_reset_buffers {sg13g2_buf_8 sg13g2_buf_16}
set reset_data_buffer sg13g2_buf_8

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
# The cell that drives each cluster of registers, for the levels that name
# one; the others leave the choice to the tree builder. The derivative's
# clusters take buf_2 alone, which holds its tree within its own-power goal
# (runs/derivative-power.rst).
set clock_leaf_buffers {bicske_dds_512 sg13g2_buf_2}
set clock_cluster_size 8                   ;# the cells' fanout limit binds the tree too
set clock_cluster_diameter 60.0
set clock_max_skew 0.4
set tile_clock_buffers {sg13g2_buf_8 sg13g2_buf_16}  ;# the branch to the tile pins, pair level first
set tile_clock_delay_buffer sg13g2_buf_8
set tile_clock_delay_limit 8
set tree_layer_share 0.79                  ;# extracted over estimated tree capacitance

# REPAIR
set setup_margin 0.15
set route_setup_margin 0.08
set hold_margin 0.08

# POWER ESTIMATE
set estimate_clock_slew 0.055             ;# register clock pins before the tree, typical corner

# ROUTING
set routing_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set diode_distance 100.0                   ;# tile inputs driven from farther get a diode
set eco_rounds 2
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
