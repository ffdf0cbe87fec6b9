# Integrated clock gates of the design
proc clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Clock pins that a gate's output reaches, followed through the buffers and
# inverters of its subtree
proc gated_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[$inst findITerm CLK] eq "NULL" && $output ne "NULL" && [llength [input_pins $inst]] == 1} {
        lappend pending [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Each gate moves to the centre of the registers that it clocks, so that its
# subtree stays short and the enable path loses little to it
proc place_clock_gates {} {
  set moved 0
  foreach gate [clock_gates] {
    set sinks [gated_sinks $gate]
    if {![llength $sinks]} {
      error "clock gate [$gate getName] clocks nothing"
    }
    move_to [list $gate] [centroid $sinks]
    incr moved
  }
  puts "Clock gates placed with their registers: $moved"
}

# REPORTS
# For each gate: registers, distance to their centre and their spread, and
# the clock arrival at the gate and at its registers at one scene. The
# enable slack is the worst over the scenes, which is returned too.
proc report_clock_gates {stage scene} {
  set out [open [report_file $stage.gates.rpt] w]
  puts $out [format "%-48s %5s %8s %8s %7s %7s %7s %8s" gate sinks "off um" "span um" "gate ns" \
    "mean ns" "last ns" "enable"]
  set worst ""
  set counts {}
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates]] {
    set name [$gate getName]
    set sinks [gated_sinks $gate]
    lassign [centroid $sinks] x y
    set box [$gate getBBox]
    set offset [micron [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]]
    set xs [lmap iterm $sinks { lindex [pin_location $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [pin_location $iterm] 1 }]
    set span [micron [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set clock [clock_port $gate]
    set gate_arrival [lindex [rise_arrival [get_pins $name/CLK] $clock $scene] 1]
    set arrivals {}
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [lindex [rise_arrival $pin $clock $scene] 1]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set slack [get_property [get_pins $name/GATE] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    dict incr counts [llength $sinks]
    puts $out [format "%-48s %5d %8.1f %8.1f %7.3f %7.3f %7.3f %8.3f" $name [llength $sinks] $offset $span \
      $gate_arrival $mean [lindex $arrivals end] $slack]
  }
  close $out
  if {$worst ne ""} {
    report_checks -path_delay max -to [get_pins [lmap gate [clock_gates] { string cat [$gate getName] /GATE }]] \
      -group_path_count 5 -fields {slew cap fanout} -digits 3 > [report_file $stage.gates.paths.rpt]
  }
  return $worst
}
