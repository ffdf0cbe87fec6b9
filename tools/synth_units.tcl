proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
read_liberty -dont_use [setting SYNTH_DONT_USE] [setting SYNTH_LIBERTY]
read_lef [setting SYNTH_LEF]

# SOURCES
# Every module is kept for the count alone. Logic is still optimised over
# the module borders and only then grouped back into the modules, so that
# the total stays close to the flat build of synth.tcl.
if {[setting SYNTH_BY_MODULE 1]} {
    set_keep_hierarchy -all -across
}
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $box }
foreach folder [setting SYNTH_INCLUDES] { lappend rtl_options -include $folder }
read_rtl {*}$rtl_options [setting SYNTH_SOURCES]
set_reset_inputs [setting SYNTH_RESETS]

# REGISTERS
# Policy keep is the build's own. Policy free lets constant, equal and
# unread registers go, which shows the registers that serve no function.
set_design_rules -same_polarity
if {[setting SYNTH_REGISTER_POLICY keep] eq "keep"} {
    set_register_policy keep
    set_keep_registers
} else {
    set_register_policy free
}

# CONSTRAINTS
# A trial at another core clock gives its period, which the constraints read
# as ::core_period.
if {[setting SYNTH_CORE_PERIOD] ne ""} { set ::core_period [setting SYNTH_CORE_PERIOD] }
read_sdc -read_dir [setting SYNTH_SDC_HELPERS] [setting SYNTH_SDC]

set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [get_name $master] eq [setting SYNTH_CLOCK_GATE]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
set_timing_derate -late 1.10 -cell_delay
synthesize
set_timing_derate -late 1.05 -cell_delay

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
write_register_record -stored $out/registers.tsv
write_netlist $out/synth.v
