proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The slow standard cells come first and set the units; macro views follow.
read_liberty -dont_use [setting SYNTH_DONT_USE] [setting SYNTH_LIBERTY]
read_lef [setting SYNTH_LEF]

# SOURCES
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $box }
foreach folder [setting SYNTH_INCLUDES] { lappend rtl_options -include $folder }
foreach assignment [setting SYNTH_PARAMETERS] { lappend rtl_options -parameter $assignment }
read_rtl {*}$rtl_options [setting SYNTH_SOURCES]
set_reset_inputs [setting SYNTH_RESETS]

# REGISTERS
# Every register of the RTL stays, with its own polarity, so that the
# equivalence and sign-off checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
# A trial at another core clock gives its period, which the constraints read
# as ::core_period.
if {[setting SYNTH_CORE_PERIOD] ne ""} { set ::core_period [setting SYNTH_CORE_PERIOD] }
read_sdc -read_dir [setting SYNTH_SDC_HELPERS] [setting SYNTH_SDC]

# Clock gates that the RTL instantiates stay as placed, also where an enable
# turns out constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [get_name $master] eq [setting SYNTH_CLOCK_GATE]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
# The build aims at a late cell derate 5% beyond the layout's, to leave room
# for what placement loses. Reports go back to the constraints' derate.
set_timing_derate -late 1.10 -cell_delay
synthesize -stages $out/stages
set_timing_derate -late 1.05 -cell_delay

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count [setting SYNTH_PATHS 10] > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
