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

# Standard cells over the core that macros leave free, fill aside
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
    } elseif {[$master getType] ne "CORE_SPACER"} {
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

# Worst slacks over every scene, in ns
proc timing_figures {} {
  set unit [sta::time_ui_sta 1.0]
  set worst [expr {[sta::worst_slack_cmd max] / $unit}]
  dict create setup_slack_ns [format %.3f $worst] wns_ns [format %.3f [expr {min(0.0, $worst)}]] \
    tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] / $unit}]] \
    worst_hold_ns [format %.3f [expr {[sta::worst_slack_cmd min] / $unit}]]
}

proc report_timing_files {stage} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 3 > [report_file $stage.setup.rpt]
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 3 > [report_file $stage.endpoints.rpt]
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > [report_file $stage.hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file $stage.limits.rpt]
}

# The summary that make holds to the stage's limits, one figure a line
proc write_summary {stage figures} {
  set summary [open [report_file $stage.summary] w]
  dict for {name value} $figures {
    puts $summary "$name $value"
  }
  close $summary
}

# Timing, area and congestion of a placed stage, with its summary figures
proc report_placed_design {stage slack_limit {hold_limit ""}} {
  estimate_parasitics -placement
  report_timing_files $stage
  report_design_area

  global_route -verbose -allow_congestion -congestion_report_file [report_file $stage.congestion.rpt]
  set overflow [routing_overflow]

  lassign [cell_utilization] cell_area utilization
  set figures [timing_figures]
  dict set figures wns_limit_ns [format %.3f $slack_limit]
  if {$hold_limit ne ""} {
    dict set figures hold_limit_ns [format %.3f $hold_limit]
  }
  dict set figures cell_area_um2 [format %.0f $cell_area]
  dict set figures utilization [format %.4f $utilization]
  dict set figures routing_overflow [format %.0f $overflow]
  write_summary $stage $figures
  puts [format "%s: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, utilization %.1f%%, overflow %.0f" \
    $stage [dict get $figures wns_ns] [dict get $figures tns_ns] [dict get $figures worst_hold_ns] \
    [expr {100 * $utilization}] $overflow]
}

# Insertion and skew of every clock at each scene
proc report_clock_tree {stage} {
  estimate_parasitics -placement
  set out [open [report_file $stage.clock.rpt] w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out "SCENE $name"
    puts $out [capture report_clock_latency -scenes $name -include_internal_latency -digits 3]
    puts $out [capture report_clock_skew -scenes $name -include_internal_latency -digits 3]
  }
  close $out
}

proc capture {args} {
  with_output_to_variable text $args
  return $text
}

# Markers in a router report
proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# Timing on extracted wires, router markers and antennas of a routed stage
proc report_routed_design {stage slack_limit hold_limit} {
  read_extracted_parasitics [level_file parasitics $stage]
  report_timing_files $stage
  report_design_area

  lassign [cell_utilization] cell_area utilization
  set figures [timing_figures]
  dict set figures wns_limit_ns [format %.3f $slack_limit]
  dict set figures hold_limit_ns [format %.3f $hold_limit]
  dict set figures cell_area_um2 [format %.0f $cell_area]
  dict set figures utilization [format %.4f $utilization]
  dict set figures routing_overflow 0
  dict set figures overflow_limit 0
  dict set figures drc_count [count_violations [report_file $stage.drc.rpt]]
  dict set figures antenna_violations [check_antennas]
  write_summary $stage $figures
  puts [format "%s: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d router violations" $stage \
    [dict get $figures wns_ns] [dict get $figures tns_ns] [dict get $figures worst_hold_ns] \
    [dict get $figures drc_count]]
}

# The clock tree delay inside a block, as its timing view gives it, at the
# slew of its clock pin: {rise fall} of the min or max clock tree path
proc view_insertion {file type slew} {
  set in [open $file]
  set text [read $in]
  close $in
  set start [string first "timing_type : $type;" $text]
  if {$start < 0} {
    error "$file has no $type"
  }
  set result {}
  foreach edge {cell_rise cell_fall} {
    if {![regexp -start $start "$edge\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
      error "$file: no $edge table for $type"
    }
    if {![regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "$file: no template $template"
    }
    lappend result [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $result
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
  lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock scene} {
  set text [capture report_arrival $pin -scene $scene -digits 6]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# Clock arrivals at the top at one scene: the mean of the top's own
# registers, with the list of their arrivals, and for each block its clock
# pin's early and late arrival and the insertion inside it by its view:
# {mean arrivals {instance {early late shortest longest} ...}}
proc block_clock_arrivals {clock blocks scene} {
  set corner [lindex [split $scene _] end]
  set own {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lassign [rise_arrival $pin $clock $scene] early late
      lappend own [expr {($early + $late) / 2}]
    }
  }
  set own [lsort -real $own]
  set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  set found {}
  foreach inst [get_cells -quiet *] {
    set master [get_property [get_property $inst liberty_cell] name]
    if {$master ni $blocks} {
      continue
    }
    set pin [get_pins [get_full_name $inst]/$clock]
    lassign [rise_arrival $pin $clock $scene] early late
    set slew [get_property $pin slew_max_rise]
    set file [block_view $master lib $corner]
    set shortest [lindex [view_insertion $file min_clock_tree_path $slew] 0]
    set longest [lindex [view_insertion $file max_clock_tree_path $slew] 0]
    dict set found [get_full_name $inst] [list $early $late $shortest $longest]
  }
  list $mean $own $found
}

# How far the blocks' flops, on average, come after the top's registers
proc block_clock_offset {clock blocks scene} {
  lassign [block_clock_arrivals $clock $blocks $scene] mean own found
  set sum 0.0
  dict for {inst figures} $found {
    lassign $figures early late shortest longest
    set sum [expr {$sum + ($early + $shortest + $late + $longest) / 2}]
  }
  expr {$sum / [dict size $found] - $mean}
}

# Clock balance at the top: the tiles' pins, their flops by the views'
# inner delay, and the top's own registers, at each corner of the
# functional mode. The tiles' flops are to meet the top's registers.
proc report_block_clocks {stage clock blocks} {
  set out [open [report_file $stage.blocks.rpt] w]
  set figures {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {![string match func_* $name]} {
      continue
    }
    lassign [block_clock_arrivals $clock $blocks $name] mean own found
    puts $out [format "%s: %d registers of the top, latency %.3f to %.3f ns, mean %.3f ns" \
      $name [llength $own] [lindex $own 0] [lindex $own end] $mean]
    set pins {}
    set inside {}
    set deepest 0.0
    dict for {inst arrivals} $found {
      lassign $arrivals early late shortest longest
      set first [expr {$early + $shortest}]
      set last [expr {$late + $longest}]
      lappend pins [expr {($early + $late) / 2}]
      lappend inside $first $last
      set deepest [expr {max($deepest, $last)}]
      puts $out [format "  %s: pin %.3f to %.3f ns, inside %.3f to %.3f ns, flops %.3f to %.3f ns, mean %.3f ns off the top's" \
        $inst $early $late $shortest $longest $first $last [expr {($first + $last) / 2 - $mean}]]
    }
    set pins [lsort -real $pins]
    set all [lsort -real [concat $own $inside]]
    set balance 0.0
    foreach {first last} $inside {
      set balance [expr {max($balance, abs(($first + $last) / 2 - $mean))}]
    }
    dict set figures ${name}_tile_pin_spread_ns [format %.3f [expr {[lindex $pins end] - [lindex $pins 0]}]]
    dict set figures ${name}_tile_balance_ns [format %.3f $balance]
    dict set figures ${name}_insertion_ns [format %.3f [expr {max($deepest, [lindex $own end])}]]
    dict set figures ${name}_block_skew_ns [format %.3f [expr {[lindex $all end] - [lindex $all 0]}]]
  }
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  close $out
  return $figures
}
