# Every endpoint constrained, every register clocked, every port timed
proc check_timing_setup {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks]} {
    error "timing setup is incomplete"
  }
}

# Every supply pin of every instance on a net, and each supply net one grid
proc check_supplies {nets} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net $nets {
    if {![check_power_grid -net $net]} {
      error "power grid check failed on $net"
    }
  }
}

# Macros inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
      puts "Macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr faults
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "Macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $macro &&
          min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin]) &&
          min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
        puts "Macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
}

# Legal cell placement, macros and supplies; stops the stage on any fault
proc check_placed_design {supply_nets} {
  check_placement -verbose -report_file_name [report_file check_placement.rpt]
  check_macros
  check_supplies $supply_nets
}

# Standard cells over the core that macros leave free
proc cell_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list [expr {$cells / $dbu / $dbu}] [expr {$cells / $free}]
}

# Overflow of the global routing grid, summed over layers
proc routing_overflow {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set overflow 0.0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
        if {$excess > 0} {
          set overflow [expr {$overflow + $excess}]
        }
      }
    }
  }
  return $overflow
}

# Timing, area and congestion of a placed stage, with its summary figures
proc report_placed_design {stage slack_limit} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 3 > [report_file $stage.setup.rpt]
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 3 > [report_file $stage.endpoints.rpt]
  report_checks -path_delay min -group_path_count 10 -digits 3 > [report_file $stage.hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file $stage.limits.rpt]
  report_design_area

  global_route -verbose -allow_congestion -congestion_report_file [report_file $stage.congestion.rpt]
  set overflow [routing_overflow]

  lassign [cell_utilization] cell_area utilization
  set unit [sta::time_ui_sta 1.0]
  set worst [expr {[sta::worst_slack_cmd max] / $unit}]
  set wns [expr {min(0.0, $worst)}]
  set tns [expr {[sta::total_negative_slack_cmd max] / $unit}]
  set hold [expr {[sta::worst_slack_cmd min] / $unit}]
  set summary [open [report_file $stage.summary] w]
  puts $summary [format "setup_slack_ns %.3f" $worst]
  puts $summary [format "wns_ns %.3f" $wns]
  puts $summary [format "wns_limit_ns %.3f" $slack_limit]
  puts $summary [format "tns_ns %.3f" $tns]
  puts $summary [format "worst_hold_ns %.3f" $hold]
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "utilization %.4f" $utilization]
  puts $summary [format "routing_overflow %.0f" $overflow]
  close $summary
  puts [format "Placed: WNS %.3f ns, TNS %.3f ns, utilization %.1f%%, overflow %.0f" \
    $wns $tns [expr {100 * $utilization}] $overflow]
}
