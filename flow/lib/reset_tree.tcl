# One stage of a reset synchronizer
proc synchronizer_stage {prefix stage} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix.$stage* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $prefix.$stage"
  }
  lindex $found 0
}

# The stages of a reset synchronizer and the cells of the scan mux behind
# it, the cell that drives the reset last. Synthesis builds that mux as a
# mux cell, as a mux between inverters, or as gates. The reset net is the
# one of the mux's cone with the most reset pins behind it.
proc reset_synchronizer {prefix} {
  set stages [list [synchronizer_stage $prefix first_stage] [synchronizer_stage $prefix second_stage]]

  # Forward cone of the second stage through logic cells
  set cone [dict create]
  set root {}
  set root_pins 0
  set nets [list [[[lindex $stages 1] findITerm Q] getNet]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach net $nets {
      set pins [llength [lindex [reset_pins_apart [lindex [net_loads $net] 0]] 0]]
      if {$pins > $root_pins} {
        set root $net
        set root_pins $pins
      }
      if {$pins >= 16} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master getType] ne "CORE" || [$master isSequential] ||
            [dict exists $cone $inst]} {
          continue
        }
        dict set cone $inst 1
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
    set nets $next
  }
  if {$root_pins < 16} {
    error "no reset net behind [[lindex $stages 1] getName]"
  }

  # Cells of that cone that lead to the reset net, its driver last
  set path {}
  set pending [list [[$root getFirstOutput] getInst]]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    if {![dict exists $cone $inst] || $inst in $path} {
      continue
    }
    set path [linsert $path 0 $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          lappend pending [$driver getInst]
        }
      }
    }
  }
  concat $stages $path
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
  set nets [concat [list [[[synchronizer_stage $prefix first_stage] findITerm D] getNet]] $others]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $margin
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
