foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
# A level may run another level's scripts (FLOW_SCRIPTS in flow/flow.mk)
if {[info exists ::env(FLOW_SCRIPTS)] && $::env(FLOW_SCRIPTS) ne ""} {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_SCRIPTS) setup.tcl]
} else {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_LEVEL) setup.tcl]
}

set stage $::env(FLOW_STAGE)
set folder [level_file power $stage]
file mkdir $folder

read_lefs
read_libraries typ
read_def [file join $folder $stage.def]

# WIRES
# Placement estimates at the typical corner, with the per-um values that the
# flow's own stages use for this level.
foreach kind {signal clock} {
  lassign [dict get $::estimate_wires $::design $kind] resistance capacitance
  set_wire_rc -$kind -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3}]
}
estimate_parasitics -placement

# CLOCKS
# Before the tree every register hangs on its root or gate net, whose slew
# would double the flops' internal power, so the clock pins take the slew
# of a built tree. After the tree the slews are the buffers' own.
if {$stage eq "place"} {
  read_sdc $::env(FLOW_SDC)
  set_clock_transition $::estimate_clock_slew [all_clocks]
} else {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ACTIVITY
# Every pin of a simulated net takes its toggle rate and duty. Cells that
# the simulated netlist lacks, such as the tree and its repair, take theirs
# by propagation from their inputs.
source $::env(FLOW_ACTIVITY)
set pin_count 0
set annotated 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  incr pin_count [llength $pins]
  set name [string map {\\ {}} [get_full_name $net]]
  if {[llength $pins] && [info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
  }
}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# A netlist whose names the simulation did not see would leave most pins to
# propagation from defaults, which prices nothing real.
set least_share 0.8
set share [expr {double($annotated) / $pin_count}]
puts [format "%s %s: activity on %.1f%% of %d pins" $::design $stage [expr {100.0 * $share}] $pin_count]
if {$share < $least_share} {
  error "the simulated nets reach [format %.1f [expr {100.0 * $share}]]% of the pins, under [expr {100.0 * $least_share}]%"
}

# REPORTS
report_power -digits 4 > [report_file power_$stage.rpt]
report_power -format json -digits 9 > [file join $folder power.json]

set table [open [file join $folder instances.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
