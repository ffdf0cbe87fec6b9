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
set slack_limit $::env(FLOW_SLACK_LIMIT)

# TIMING AS THE STAGE SAW IT
# Placement is timed with ideal clocks and the functional constraints
# alone, the clock stage with the built tree in both modes at both corners.
# There the port budgets count from the mean clock arrival that the
# constraints find as they are read, so they are read again on the
# estimated wires, which gives the figures of the stage's own reports.
if {$stage ni {place cts groute route eco}} {
  error "paths are tabled for the place, cts, groute, route and eco stages, not $stage"
}
if {$stage eq "place"} {
  open_stage place
  read_constraints $::env(FLOW_SDC)
  source $rc_settings
  estimate_parasitics -placement
  set scenes {{}}
} elseif {$stage in {route eco}} {
  # Routed stages on their extracted wires, written apart from the flow's own
  set ::clock_tree_built 1
  open_scenes $stage
  read_extracted_parasitics [level_file parasitics ${stage}_paths]
  set scenes {func_slow shift_slow}
} elseif {$stage eq "groute"} {
  # The clock stage globally routed as the route stage does, before its
  # repair. The tile input diodes are left out.
  set ::clock_tree_built 1
  open_scenes cts
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  read_modes
  set scenes {func_slow shift_slow}
} else {
  set ::clock_tree_built 1
  open_scenes $stage
  if {[info exists tree_layer_share]} {
    set_extracted_rc $tree_layer_share
  }
  estimate_parasitics -placement
  read_modes
  set scenes {func_slow shift_slow}
}
set unit [sta::time_ui_sta 1.0]
puts [format "%s %s: worst setup slack %.3f ns" $design $stage [expr {[sta::worst_slack_cmd max] / $unit}]]
if {$stage ne "place"} {
  puts [format "%s %s: worst hold slack %.3f ns" $design $stage [expr {[sta::worst_slack_cmd min] / $unit}]]
}

# PIN PLACES
set block [ord::get_db_block]

proc pin_place {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [get_property $pin instance]
  set db_inst [$::block findInst [get_full_name $inst]]
  set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$db_inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  micron [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# ONE LINE AN ENDPOINT
# Depth counts the cells after the start register, or after the port or
# macro output that starts the path, buffers and inverters among them.
# Wire is the sum of the driver-to-load distances along the path, and span
# the distance from its first pin to its last.
proc write_path {out scene path} {
  set points [get_property $path points]
  set cells 0
  set buffers 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $previous direction] eq "output"
        && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + [distance [pin_place $previous] [pin_place $pin]]}]
    }
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr cells
      set master [get_property [get_property [get_property $pin instance] liberty_cell] name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        incr buffers
      }
    }
    set previous $pin
  }
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  set start_cell [expr {[get_property $first is_port] ? "port" \
    : [get_property [get_property [get_property $first instance] liberty_cell] name]}]
  set end_cell [expr {[get_property $last is_port] ? "port" \
    : [get_property [get_property [get_property $last instance] liberty_cell] name]}]
  set launched [expr {![get_property $first is_port] && [get_property $first direction] eq "input"}]
  set depth [expr {$launched ? $cells - 1 : $cells}]
  set span [distance [pin_place $first] [pin_place $last]]
  puts $out [join [list $scene [get_full_name $first] [get_full_name $last] \
    [format %.3f [get_property $path slack]] $depth $buffers [format %.0f $wire] [format %.0f $span] \
    $start_cell $end_cell] "\t"]
}

set out [open $::env(FLOW_PATHS) w]
puts $out [join {scene start end slack_ns depth buffers wire_um span_um start_cell end_cell} "\t"]
set count 0
foreach scene $scenes {
  set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack {*}$scene_option]
  incr count [llength $paths]
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$scene_option] 0]
  puts [format "%s %s %s: worst setup slack %.3f ns, %d endpoints at or below %s ns" $design $stage \
    [expr {$scene eq "" ? "func_slow" : $scene}] [get_property $worst slack] [llength $paths] $slack_limit]
  foreach path $paths {
    write_path $out [expr {$scene eq "" ? "func_slow" : $scene}] $path
  }
}
close $out
puts "$design $stage: $count endpoints at or below $slack_limit ns"
