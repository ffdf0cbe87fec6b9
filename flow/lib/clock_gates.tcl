# Integrated clock gates of the design, whatever their instance names
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::clock_gate_cells} {
      lappend gates $inst
    }
  }
  return $gates
}

# Register clock pins behind a gate's output, through the buffers and
# inverters of its tree
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } elseif {[llength [set outputs [instance_outputs $inst]]] == 1} {
        lappend nets [lindex $outputs 0]
      }
    }
  }
  return $sinks
}

proc instance_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every gate of the netlist is still there, with its clock, enable and test
# enable connected and registers behind it
proc check_clock_gates {} {
  set in [open $::env(FLOW_NETLIST)]
  set text [read $in]
  close $in
  set expected 0
  foreach cell $::clock_gate_cells {
    incr expected [regexp -all "\\m$cell\\s" $text]
  }
  set faults {}
  set gates [clock_gates]
  if {[llength $gates] != $expected} {
    lappend faults "[llength $gates] clock gates, the netlist has $expected"
  }
  foreach gate $gates {
    foreach pin {CLK GATE SCE GCLK} {
      if {[$gate findITerm $pin] eq "NULL" || [[$gate findITerm $pin] getNet] eq "NULL"} {
        lappend faults "[$gate getName]/$pin is unconnected"
      }
    }
    if {![llength [gate_sinks $gate]]} {
      lappend faults "[$gate getName] drives no register"
    }
  }
  foreach fault $faults {
    puts "Clock gate fault: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] clock gate faults"
  }
  puts "Clock gates: [llength $gates] whole, as the netlist has them"
}

# Each gate moves to the centre of the registers that it clocks, so that its
# subtree stays short and the enable path loses little to it
proc place_clock_gates {} {
  set moved 0
  foreach gate [clock_gates] {
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} {
      error "clock gate [$gate getName] clocks nothing"
    }
    move_to [list $gate] [centroid $sinks]
    incr moved
  }
  puts "Clock gates placed with their registers: $moved"
}

# REPORTS
# For each gate, at one scene: its registers, how far it stands from their
# centre and their spread, the clock arrival at its clock pin and at its
# registers, and the slack of its enable. The worst enable slack is returned.
proc report_clock_gates {stage {scene func_slow}} {
  set out [open [report_file $stage.gates.rpt] w]
  set worst ""
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates]] {
    set name [$gate getName]
    set sinks [gate_sinks $gate]
    lassign [centroid $sinks] x y
    lassign [instance_centre $gate] gate_x gate_y
    set xs [lmap iterm $sinks { lindex [pin_location $iterm] 0 }]
    set ys [lmap iterm $sinks { lindex [pin_location $iterm] 1 }]
    set span [micron [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set clock [clock_port $gate]
    set gate_late [lindex [rise_arrival [get_pins $name/CLK] $clock $scene] 1]
    set arrivals {}
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      lappend arrivals [lindex [rise_arrival $pin $clock $scene] 1]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    # An enable fed from both clocks has one path for each
    set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max -scenes $scene]
    if {![llength $paths]} {
      error "no timed path to the enable of $name"
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    puts $out [format "%s: %d registers, %.1f um from their centre, spread %.1f um, clock pin %.3f ns, registers %.3f to %.3f ns (mean %.3f, %.3f ns below the gate), enable slack %.3f ns" \
      $name [llength $sinks] [micron [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] $span $gate_late \
      [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - $gate_late}] $slack]
    if {[llength $sinks] > $::gate_register_limit} {
      puts $out "$name: more than $::gate_register_limit registers on one gate"
    }
    puts $out [capture report_checks -to [get_pins $name/GATE] -path_delay max -scenes $scene \
      -fields {slew cap fanout} -digits 3]
  }
  close $out
  return $worst
}
