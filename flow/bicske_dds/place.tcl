foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan
read_constraints $::env(FLOW_SDC)
source $rc_settings
set_dont_use $dont_use
check_timing_setup

# PINS
# A first placement without the pins lets the free pins move next to
# their registers. The clock and reset pins stay at the foot of the SRAM
# channel, and the chain head stays in its region beside tile 0.
global_placement -skip_io -density $place_density
place_free_pins

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Buffers that repair put between the chain head and tile 0 join its region
set tile0 [[ord::get_db_block] findInst [lindex $tile_names 0]]
join_region chain_head [drivers_to_registers [pin_nets $tile0 chain_in*]]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placed_design {VDD VSS}

# REPORTS
report_placed_design place $setup_slack_limit

save_stage place
write_def [level_file placed.def]
