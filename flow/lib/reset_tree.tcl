# Load pins of a reset net, followed through the buffers that synthesis or
# repair hung on it: {loads buffers}
proc reset_loads {net} {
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

# The centre of the instance that a pin belongs to, which is close enough
# for clustering
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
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
proc grow_reset_branch {net iterms height fanout masters name} {
  if {$height == 0} {
    if {[llength $iterms] > $fanout} {
      error "reset tree $name: [llength $iterms] loads on one net"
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
    lappend ::reset_tree_cells $buffer
    lappend ::reset_tree_nets $child
    grow_reset_branch $child $group [expr {$height - 1}] $fanout $masters $label
    incr index
  }
}

# A reset tree from a net to the given load pins, which leave whatever
# buffers fed them. Masters are listed from the leaf level up, and the last
# also serves the root buffer, which sits at the centroid of all the loads.
# Later repair leaves the tree's nets and buffers alone, and the net that
# feeds it too, which a second tree may share.
proc build_reset_tree {net iterms fanout masters name} {
  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters end]] ${name}_buffer]
  set trunk [odb::dbNet_create $block $name]
  $net setDoNotTouch 0
  [$root getFirstInput] connect $net
  [$root findITerm X] connect $trunk
  $root setLocation {*}[centroid $iterms]
  $root setPlacementStatus PLACED

  set ::reset_tree_cells [list $root]
  set ::reset_tree_nets [list $net $trunk]
  set height [tree_height [llength $iterms] $fanout]
  grow_reset_branch $trunk $iterms $height $fanout $masters $name
  foreach object [concat $::reset_tree_cells $::reset_tree_nets] {
    $object setDoNotTouch 1
  }
  global_connect
  puts [format "Reset tree %s: %d loads, %d buffers, %d levels below the root buffer" \
    $name [llength $iterms] [llength $::reset_tree_cells] $height]
}

# The stages of a reset synchronizer and the scan mux on its output:
# {first second mux}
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
  foreach iterm [lindex [reset_loads [[[lindex $stages 1] findITerm Q] getNet]] 0] {
    set inst [$iterm getInst]
    if {[string match *mux* [[$inst getMaster] getName]]} {
      return [concat $stages [list $inst]]
    }
  }
  error "no scan mux behind [[lindex $stages 1] getName]"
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
# Buffers between a net and each load pin, with the buffers' area:
# {loads min_depth max_depth buffers area_um2}, loads matching a pattern
# taken alone if one is given
proc reset_tree_figures {net {pattern *}} {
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

# Hold repair with the port's wire to the reset synchronizer released. That
# wire also feeds the scan-mode bypass, so held it took the synchronizer's
# hold delay ahead of the split, and in shift mode the bypass into the APB
# side's synchronizer lost 0.62 ns of its 7.5 ns bound. Released, the delay
# goes on the synchronizer's own pin.
proc repair_hold_beside_synchronizer {prefix margin} {
  set net [[[lindex [reset_synchronizer $prefix] 0] findITerm D] getNet]
  $net setDoNotTouch 0
  repair_timing -hold -hold_margin $margin
  $net setDoNotTouch 1
}
