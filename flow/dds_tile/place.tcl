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
# A first placement without the pins lets the south pins move next to
# their registers. The chain and clock pins stay fixed.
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

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placed_design {VDD VSS}

# REPORTS
report_placed_design place $setup_slack_limit

save_stage place
write_def [level_file placed.def]
