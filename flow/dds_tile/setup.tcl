# DESIGN
set design dds_tile
set memories {}
set blocks {}
set rc_settings [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
# The clock gates are the RTL's own. Repair neither adds nor sizes one.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set gate_register_limit 64             ;# registers on one gate, reported above it

# FLOORPLAN
# The die follows the synthesized area and the pins are placed by query.
# With frozen, die and signal pins come from frozen_pins.tcl, written by
# scripts/freeze_pins.py from a released layout, so that a later change
# keeps them.
set pin_source frozen                  ;# query or frozen
if {$pin_source eq "frozen"} {
  source [file join [file dirname [info script]] frozen_pins.tcl]
}
# Whole rows added to the north of the frozen die, which keeps every pin
# where it was, for logic that outgrows the utilization rule. Release 2.0
# adds one: at 6.4 ns placement repair takes the tile to 60.01% in release
# 1.6's die, and one row more gives 59.5%.
set frozen_die_added_rows 1
set target_utilization 0.58
set utilization_tolerance 0.02
set aspect_ratio 2.0                   ;# core height over width
set growth_allowance 0.04              ;# repair buffers added during placement
set core_margin {7.56 7.56 4.8 4.8}    ;# bottom top left right
set site CoreSite
set min_routing_layer Metal1
set max_routing_layer Metal5

# PINS
set chain_ports {chain_in chain_out}
set chain_layers {Metal3 Metal5}
set chain_corridor_start 30.24         ;# first chain track above the die's south edge
set chain_bit_pitch 0.84               ;# between neighbouring bits, on alternate layers
set chain_pin_length 1.0
set chain_region_width 110.0           ;# chain register strip along the west edge
set chain_region_margin 20.0
set horizontal_pin_layers {Metal3}
set vertical_pin_layers {Metal2}
set pin_exclusions {left:* right:* top:*}
set pin_corner_avoidance 10.0

# SCAN
set scan_enable scan_en
set scan_chains 4
set scan_band 7.56                      ;# chain rows, two cell rows tall
set scan_buffer sg13g2_buf_2
set synchronizer_pattern *first_stage*
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# POWER GRID
set supply_pin_layer TopMetal1
set rail_width 0.44
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 50.4
set mesh_offset 10.08
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 78.72

# PLACEMENT
set place_density 0.64
set setup_slack_share 0.05               ;# worst setup slack at a stage, of the core period
set hold_slack_limit 0.0
set eco_setup_slack_limit 0.0            ;# the ECO leaves no setup violation
set eco_hold_slack_limit 0.040           ;# nor hold below the release's target, on extracted wires

# SCAN ENABLE TREE
set scan_enable_fanout 8               ;# the cells' fanout limit
set scan_enable_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}  ;# leaf level first

# RESET TREE
set reset_fanout 8                     ;# the cells' fanout limit binds this tree too
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# leaf level first

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8               ;# the cells' fanout limit binds the tree too
set clock_cluster_diameter 60.0
set clock_max_skew 0.3

# REPAIR
set setup_margin 0.15                  ;# routing costs about this much at the slow corner
set route_setup_margin 0.08
# Repair after the tree and after global routing prices wires from the
# placement. The chain and scan inputs have only their port buffer and end
# where that repair leaves them, so the margin is the release's hold target
# of 0.04 ns with as much again for what they lose to extraction (0.004 to
# 0.03 ns seen).
set hold_margin 0.08

# POWER ESTIMATE
set estimate_clock_slew 0.060             ;# register clock pins before the tree, typical corner

# ROUTING
# Metal2 carries the pin access, so it gets the largest share held back.
set routing_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set eco_rounds 2
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
