# Load pins of a net, followed through the buffers that synthesis or repair
# hung on it: {loads buffers}
proc net_loads {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

# Where a load pin lies, for clustering: the centre of its cell, which is
# close enough for a standard cell, and the pin itself on a macro, whose
# centre can lie hundreds of microns from its pins
proc pin_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Pins cut into a number of groups of near equal size, each a compact patch
# of the die, by halving along the wider spread
proc split_pins {iterms parts} {
  if {$parts <= 1} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms { list {*}[pin_location $iterm] $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_parts / $parts)}]
  concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_pins [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

# Buffer levels needed below a net, each of whose drivers serves at most
# the fanout
proc tree_height {count fanout} {
  set height 0
  set reach $fanout
  while {$reach < $count} {
    set reach [expr {$reach * $fanout}]
    incr height
  }
  return $height
}

# The loads hang on the net through a given number of buffer levels. Each
# buffer sits at the centroid of the loads it drives, and every load sees
# the same number of buffers.
proc grow_buffer_branch {net iterms height fanout masters name} {
  if {$height == 0} {
    if {[llength $iterms] > $fanout} {
      error "buffer tree $name: [llength $iterms] loads on one net"
    }
    foreach iterm $iterms {
      reconnect $iterm $net
    }
    return
  }
  set block [ord::get_db_block]
  set reach [expr {int(pow($fanout, $height))}]
  set parts [expr {([llength $iterms] + $reach - 1) / $reach}]
  set master [[ord::get_db] findMaster [lindex $masters [expr {min($height, [llength $masters]) - 1}]]]
  set index 0
  foreach group [split_pins $iterms $parts] {
    set label ${name}_$index
    set buffer [odb::dbInst_create $block $master ${label}_buffer]
    set child [odb::dbNet_create $block $label]
    [$buffer getFirstInput] connect $net
    [$buffer findITerm X] connect $child
    $buffer setLocation {*}[centroid $group]
    $buffer setPlacementStatus PLACED
    lappend ::buffer_tree_cells $buffer
    lappend ::buffer_tree_nets $child
    grow_buffer_branch $child $group [expr {$height - 1}] $fanout $masters $label
    incr index
  }
}

# A planned tree from a net to the given load pins, which leave whatever
# buffers fed them. Masters are listed from the leaf level up, and the last
# also serves the root buffer, which sits at the centroid of all the loads.
# Later repair leaves the tree's nets and buffers alone, and with hold_feed
# the net that feeds it too, which a second tree may share. The root buffer
# is returned.
proc build_buffer_tree {net iterms fanout masters name {hold_feed 1}} {
  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters end]] ${name}_buffer]
  set trunk [odb::dbNet_create $block $name]
  $net setDoNotTouch 0
  [$root getFirstInput] connect $net
  [$root findITerm X] connect $trunk
  $root setLocation {*}[centroid $iterms]
  $root setPlacementStatus PLACED

  set ::buffer_tree_cells [list $root]
  set ::buffer_tree_nets [list $trunk]
  if {$hold_feed} {
    lappend ::buffer_tree_nets $net
  }
  set height [tree_height [llength $iterms] $fanout]
  grow_buffer_branch $trunk $iterms $height $fanout $masters $name
  foreach object [concat $::buffer_tree_cells $::buffer_tree_nets] {
    $object setDoNotTouch 1
  }
  global_connect
  puts [format "Buffer tree %s: %d loads, %d buffers, %d levels below the root buffer" \
    $name [llength $iterms] [llength $::buffer_tree_cells] $height]
  return $root
}

# Loads that moved after their tree was planned, such as the clock gates that
# the tree builder puts next to their registers, go over to the nearest leaf
# of the tree with room for them. A leaf left without loads goes.
proc rehome_tree_loads {root iterms fanout} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]] && [$inst isDoNotTouch]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        incr count
      }
    }
    set driver [net_driver $net]
    if {$count && $driver ne "NULL"} {
      dict set leaves $net [list $count {*}[instance_centre $driver]]
    }
  }
  set moved 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set old [$iterm getNet]
    set best ""
    dict for {net figures} $leaves {
      lassign $figures count leaf_x leaf_y
      if {$count >= $fanout && $net ne $old} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best eq $old} {
      continue
    }
    foreach net [list $old $best] {
      $net setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $best
    foreach net [list $old $best] {
      $net setDoNotTouch 1
    }
    dict set leaves $best [lreplace [dict get $leaves $best] 0 0 [expr {[lindex [dict get $leaves $best] 0] + 1}]]
    if {[dict exists $leaves $old]} {
      set left [expr {[lindex [dict get $leaves $old] 0] - 1}]
      dict set leaves $old [lreplace [dict get $leaves $old] 0 0 $left]
      if {$left == 0} {
        set driver [net_driver $old]
        $driver setDoNotTouch 0
        $old setDoNotTouch 0
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        dict unset leaves $old
      }
    }
    incr moved
  }
  puts "Buffer tree of [$root getName]: $moved of [llength $iterms] loads moved to a nearer leaf"
}

# REPORTS
# Buffers between a net and each load pin, with the buffers' area:
# {loads min_depth max_depth buffers area_um2}, loads matching a pattern
# taken alone if one is given
proc buffer_tree_figures {net {pattern *}} {
  set depths {}
  set buffers {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current depth]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet] [expr {$depth + 1}]
      } elseif {[string match $pattern [$iterm getName]]} {
        lappend depths $depth
      }
    }
  }
  set area 0.0
  foreach inst $buffers {
    set master [$inst getMaster]
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  list [llength $depths] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [llength $buffers] $area
}

# The scan enable's tree at a stage: its loads, buffers and depth, the
# worst setup and hold from the port in each scene that times it, and with
# the case analysis lifted for the moment the slews on it and every slew,
# capacitance and fanout violation of the design. A mode that holds the
# port constant leaves its nets without slew, where sign-off measures them.
proc report_scan_enable {stage port {modes {func shift}}} {
  set out [open [report_file $stage.scan_enable.rpt] w]
  set root [port_net $port]
  lassign [buffer_tree_figures $root] loads shallowest deepest buffers area
  puts $out [format "%s: %d loads, %d to %d buffers deep, %d buffers of %.0f um2" \
    $port $loads $shallowest $deepest $buffers $area]
  set fanout 0
  set pins {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads_here 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads_here
      set inst [$iterm getInst]
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[is_buffer [$inst getMaster]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    set fanout [expr {max($fanout, $loads_here)}]
  }
  puts $out "$port: at most $fanout loads on one net of the tree"

  # PATHS FROM THE PORT
  set slacks {}
  foreach scene [expr {[llength $modes] ? [sta::scenes] : {}}] {
    set name [$scene name]
    foreach {check min_max} {setup max hold min} {
      set path_ends [find_timing_paths -from [get_ports $port] -path_delay $min_max -scenes $name \
        -group_path_count 1]
      if {![llength $path_ends]} {
        continue
      }
      set path_end [lindex $path_ends 0]
      set slack [get_property $path_end slack]
      puts $out [format "%s: %s %s slack %.3f ns at %s" $port $name $check $slack \
        [get_full_name [get_property $path_end endpoint]]]
      dict set slacks $name $check $slack
    }
  }

  # SLEWS
  set cases {}
  foreach mode [expr {[llength $modes] ? $modes : {{}}}] {
    if {$mode ne ""} {
      set_mode $mode
    }
    if {[regexp {\m([01])\s+case=} [capture report_constant [get_ports $port]] -> value]} {
      dict set cases $mode $value
      unset_case_analysis [get_ports $port]
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%s: worst slew %.3f ns at %s, over every scene" $port $worst $worst_pin]
  foreach scene [sta::scenes] {
    puts $out "SCENE [$scene name]"
    puts $out [capture report_check_types -max_slew -max_capacitance -max_fanout -violators \
      -scenes [$scene name]]
  }
  dict for {mode value} $cases {
    if {$mode ne ""} {
      set_mode $mode
    }
    set_case_analysis $value [get_ports $port]
  }
  if {[llength $modes]} {
    set_mode [lindex $modes 0]
  }
  close $out
  set line [format "%s: %s: worst slew %.3f ns, %d to %d buffers deep, fanout %d" \
    $stage $port $worst $shallowest $deepest $fanout]
  foreach check {setup hold} {
    set values [lmap name [dict keys $slacks] {
      expr {[dict exists $slacks $name $check] ? [dict get $slacks $name $check] : [continue]}
    }]
    if {[llength $values]} {
      append line [format ", %s %.3f ns" $check [tcl::mathfunc::min {*}$values]]
    }
  }
  puts $line
}
