foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join [file dirname [info script]] setup.tcl]

# An ECO edits a saved stage with a patch script from eco/ and keeps the
# result apart, so that the frozen stages are rebuilt unchanged.
open_stage $::env(FLOW_ECO_FROM)
read_constraints $::env(FLOW_SDC)
source $rc_settings
set_dont_use $dont_use
source $::env(FLOW_ECO_SCRIPT)

# LEGALIZATION
detailed_placement
check_placed_design {VDD VSS}

# REPORTS
report_placed_design eco $setup_slack_limit

save_stage eco
write_def [level_file eco.def]
