foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
# A level may run another level's scripts (FLOW_SCRIPTS in flow/flow.mk)
if {[info exists ::env(FLOW_SCRIPTS)] && $::env(FLOW_SCRIPTS) ne ""} {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_SCRIPTS) setup.tcl]
} else {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_LEVEL) setup.tcl]
}
set folder $::env(FLOW_HANDOFF)
file mkdir $folder

# FINAL DATABASE IN BOTH MODES
# The same scenes and constraints as the final stage, on its database
set ::clock_tree_built 1
open_scenes final/final
foreach scene [sta::scenes] {
  set name [$scene name]
  read_spef -corner $name [level_file final final_[lindex [split $name _] end].spef]
}

# CONSTRAINTS OF ANOTHER GRADE
# A session of its own, with that grade's core period, writes only its
# constraints, as LEVEL.GRADE.MODE.sdc.
if {[info exists ::env(FLOW_HANDOFF_GRADE)] && $::env(FLOW_HANDOFF_GRADE) ne ""} {
  foreach mode {func shift} {
    write_sdc -mode $mode [file join $folder $design.$::env(FLOW_HANDOFF_GRADE).$mode.sdc]
  }
  exit 0
}

# NETLISTS
write_verilog [file join $folder $design.v]
write_verilog -include_pwr_gnd [file join $folder $design.pg.v]

# CONSTRAINTS
foreach mode {func shift} {
  write_sdc -mode $mode [file join $folder $design.$mode.sdc]
}

# ABSTRACT
# The tile's abstract is the one its own views session wrote, which the top
# was built and signed off with, so only the top writes one here.
if {[info exists ::env(FLOW_ABSTRACT)] && $::env(FLOW_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACT)
}

# BOUNDARY FIGURES
# Worst setup and hold slack of each port group in every scene, and the
# clock arrival at the registers, for the integration notes
set out [open [report_file handoff.boundary.txt] w]
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  dict lappend groups [list [regsub {\[\d+\]$} $name {}] $direction] $port
}
foreach scene [sta::scenes] {
  set name [$scene name]
  dict for {key ports} $groups {
    lassign $key group direction
    if {$direction eq "input"} {
      set side -from
    } else {
      set side -to
    }
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths $side $ports -path_delay $delay -scenes $name \
        -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        lappend slacks [format %.3f [get_property [lindex $ends 0] slack]]
      } else {
        lappend slacks none
      }
    }
    puts $out [list port $name $group $direction [llength $ports] {*}$slacks]
  }
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
      if {![get_property [$pin instance] is_macro]} {
        lassign [rise_arrival $pin [get_name $clock] $name] early late
        lappend arrivals $early $late
      }
    }
    if {[llength $arrivals]} {
      set arrivals [lsort -real $arrivals]
      puts $out [list latency $name [get_name $clock] [expr {[llength $arrivals] / 2}] \
        [format %.3f [lindex $arrivals 0]] [format %.3f [lindex $arrivals end]]]
    }
  }
}
puts $out end
close $out
