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

# For each gate at the slow corner of the functional mode: its registers,
# how far it stands from them, the delay from its clock pin to theirs and
# the slack of its enable
proc report_clock_gates {stage clock} {
  set scene func_slow
  set out [open [report_file $stage.gates.rpt] w]
  foreach gate [clock_gates] {
    set name [$gate getName]
    set sinks [gate_sinks $gate]
    lassign [centroid $sinks] x y
    lassign [instance_centre $gate] gate_x gate_y
    lassign [rise_arrival [get_pins $name/CLK] $clock $scene] gate_early gate_late
    set arrivals {}
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      lappend arrivals [lindex [rise_arrival $pin $clock $scene] 1]
    }
    set arrivals [lsort -real $arrivals]
    set path [find_timing_paths -to [get_pins $name/GATE] -path_delay max -scenes $scene]
    set slack [get_property $path slack]
    puts $out [format "%s: %d registers, %.1f um from their centre, clock pin %.3f ns, registers %.3f to %.3f ns (%.3f ns below the gate), enable slack %.3f ns" \
      $name [llength $sinks] [micron [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] $gate_late \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - $gate_late}] $slack]
    if {[llength $sinks] > $::gate_register_limit} {
      puts $out "$name: more than $::gate_register_limit registers on one gate"
    }
    puts $out [capture report_checks -to [get_pins $name/GATE] -path_delay max -scenes $scene \
      -fields {slew cap fanout} -digits 3]
  }
  close $out
}
