# The stages of a reset synchronizer and the scan mux on its output:
# {first second mux}. The last cell drives the reset.
proc reset_synchronizer {prefix} {
  set stages {}
  foreach stage {first_stage second_stage} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $prefix.$stage* [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "[llength $found] instances match $prefix.$stage"
    }
    lappend stages [lindex $found 0]
  }
  foreach iterm [lindex [net_loads [[[lindex $stages 1] findITerm Q] getNet]] 0] {
    set inst [$iterm getInst]
    if {[string match *mux* [[$inst getMaster] getName]]} {
      return [concat $stages [list $inst]]
    }
  }
  # Synthesis at 6.4 ns inverted the mux's inputs and put an inverter after
  # it. Then the list is {first second inverter mux inverter}.
  foreach iterm [lindex [net_loads [[[lindex $stages 1] findITerm Q] getNet]] 0] {
    set inverter [$iterm getInst]
    if {![is_inverter $inverter]} {
      continue
    }
    foreach load [lindex [net_loads [[$inverter findITerm Y] getNet]] 0] {
      set mux [$load getInst]
      if {![string match *mux* [[$mux getMaster] getName]]} {
        continue
      }
      foreach output [lindex [net_loads [[$mux findITerm X] getNet]] 0] {
        if {[is_inverter [$output getInst]]} {
          return [concat $stages [list $inverter $mux [$output getInst]]]
        }
      }
    }
  }
  error "no scan mux behind [[lindex $stages 1] getName]"
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Load pins split into the flops' asynchronous resets and the rest
proc reset_pins_apart {iterms} {
  set resets {}
  set others {}
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend resets $iterm
    } else {
      lappend others $iterm
    }
  }
  list $resets $others
}

# Instances moved to a point, for the legalizer to settle
proc move_to {instances point} {
  foreach inst $instances {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
}

# REPORTS
# Worst recovery and removal slack of every scene, in ns
proc reset_check_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {check delay} {recovery max removal min} {
      set paths [find_timing_paths -path_group asynchronous -path_delay $delay -scenes $name]
      if {![llength $paths]} {
        error "no $check check in $name"
      }
      dict set slacks ${name}_$check [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }
  return $slacks
}

# Hold repair with the port's wire to the reset synchronizer released, and
# any other held nets given. That wire also feeds the scan-mode bypass, so
# held it took the synchronizer's hold delay ahead of the split, and in shift
# mode the bypass into the APB side's synchronizer lost 0.62 ns of its
# 7.5 ns bound. Released, the delay goes on the synchronizer's own pin.
proc repair_hold_beside_synchronizer {prefix margin {others {}}} {
  set nets [concat [list [[[lindex [reset_synchronizer $prefix] 0] findITerm D] getNet]] $others]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $margin
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
