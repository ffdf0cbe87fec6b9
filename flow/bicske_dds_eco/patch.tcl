# PATCH FILE
# Lines of tab-separated fields: net NAME, cell NAME MASTER, flop NAME MASTER,
# connect INSTANCE PIN NET, reconnect INSTANCE PIN NET, remove INSTANCE and
# tree INSTANCE PIN REFERENCE.
proc read_patch {file} {
  set lines {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    set expected [dict get {net 2 cell 3 flop 3 connect 4 reconnect 4 remove 2 tree 4} [lindex $fields 0]]
    if {[llength $fields] != $expected} {
      error "$file: unreadable line '$line'"
    }
    lappend lines $fields
  }
  close $in
  return $lines
}

set new_instances {}
set targets [dict create]
set new_flops {}
set removed_cells {}
set touched_nets [dict create]
set tree_pins {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The database keeps the brackets of flattened names escaped, as its
# netlist reader does, so a name from the netlists is escaped to match.
proc database_name {name} {
  string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# A held net takes a new load with its hold lifted for the moment; the
# hold only keeps repair away from it.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch_net $net
}

proc touch_net {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc new_instance {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set name [database_name $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::new_instances $inst
  return $inst
}

proc apply_patch {lines} {
  set block [ord::get_db_block]

  # NEW NETS AND CELLS
  foreach fields $lines {
    lassign $fields kind name master
    switch $kind {
      net {
        if {[$block findNet $name] ne "NULL"} {
          error "net $name exists already"
        }
        odb::dbNet_create $block $name
      }
      cell {
        new_instance $name $master
      }
      flop {
        lappend ::new_flops [new_instance $name $master]
      }
    }
  }

  # CONNECTIONS
  foreach fields $lines {
    lassign $fields kind name pin net_name
    if {$kind ni {connect reconnect}} {
      continue
    }
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $name/$pin"
    }
    set net [find_net $net_name]
    if {$kind eq "reconnect"} {
      touch_net [$iterm getNet]
      $iterm disconnect
    } elseif {[$iterm getNet] ne "NULL"} {
      error "$name/$pin is connected already"
    }
    connect_pin $iterm $net
  }

  # GATES WITHOUT LOADS
  # Every gate listed must have lost all its loads, or the patch is wrong.
  foreach fields $lines {
    lassign $fields kind name
    if {$kind ne "remove"} {
      continue
    }
    set inst [find_instance $name]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            error "$name is listed for removal but drives [[$other getInst] getName]/[[$other getMTerm] getName]"
          }
        }
        if {[llength [$net getBTerms]]} {
          error "$name is listed for removal but drives a port"
        }
      } else {
        lappend inputs $net
      }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend ::removed_cells [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      dict unset ::touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
    foreach net $inputs {
      touch_net $net
    }
  }

  # TREES OF NEW FLOPS
  foreach fields $lines {
    lassign $fields kind name pin reference
    if {$kind eq "tree"} {
      lappend ::tree_pins [list [find_instance $name] $pin [find_instance $reference]]
    }
  }
}

proc changed_nets {} {
  set nets {}
  foreach name [dict keys $::touched_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc report_patch_counts {} {
  puts "Patch: [llength $::new_instances] cells added, of which [llength $::new_flops] flops,\
    [llength $::removed_cells] cells removed, [dict size $::touched_nets] nets changed"
}

# PLACEMENT
proc instance_centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# Each cell is set at the centre of the placed loads of its output, or of
# all its placed neighbours while none of its loads is placed. Passes repeat
# so that a cell whose loads are new cells follows them.
proc place_at_centroids {instances passes} {
  set new [dict create]
  foreach inst $instances {
    dict set new [$inst getName] 1
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $instances {
      set points [neighbour_points $inst $new 1]
      if {![llength $points]} {
        set points [neighbour_points $inst $new 0]
      }
      if {![llength $points]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $points]
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set ::targets [$inst getName] [instance_centre $inst]
    }
  }
  foreach inst $instances {
    if {![$inst isPlaced]} {
      error "new cell [$inst getName] meets no placed pin"
    }
  }
}

# Centres of the placed instances and ports on a cell's nets, on its output
# nets alone if asked
proc neighbour_points {inst new loads_only} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$loads_only && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ($loads_only && ![$other isInputSignal])} {
        continue
      }
      if {[dict exists $new [$other_inst getName]] && ![$other_inst isPlaced]} {
        continue
      }
      lappend points [instance_centre $other_inst]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    }
  }
  return $points
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# Fill within a window around each new cell is taken out, so that the new
# cells have room beside their loads
proc remove_fill_near {instances window} {
  set reach [dbu $window]
  set removed 0
  set boxes [lmap inst $instances { instance_centre $inst }]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set centre [instance_centre $inst]
    foreach box $boxes {
      lassign $box x y
      lassign $centre fx fy
      if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "Fill cells removed beside the new cells: $removed"
}

# How far legalization took the new cells from their starting points
proc report_moves {instances} {
  set farthest 0
  set total 0
  foreach inst $instances {
    set moved [distance [dict get $::targets [$inst getName]] [instance_centre $inst]]
    set farthest [expr {max($farthest, $moved)}]
    incr total $moved
  }
  puts [format "New cells legalized: %d, moved %.1f um on average and %.1f um at most" \
    [llength $instances] [micron [expr {$total / max(1, [llength $instances])}]] [micron $farthest]]
}

# TREES AND CHAINS OF NEW FLOPS
# The net that feeds a pin, followed back through buffers to the tree's root
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getMaster]]} {
      return $net
    }
    set net [[$driver getFirstInput] getNet]
  }
}

# Nets of a tree below its root that feed the given pin of flops, with the
# number of loads on each
proc tree_leaves {root pin} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads 0
    set feeds_pin 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        set feeds_pin 1
      }
    }
    if {$feeds_pin} {
      lappend leaves [list $net $loads]
    }
  }
  return $leaves
}

proc net_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [instance_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The nearest net of a list whose loads stay below the fanout limit
proc nearest_with_room {entries point limit} {
  set best ""
  set best_distance 0
  foreach entry $entries {
    lassign $entry net loads
    if {$loads >= $limit} {
      continue
    }
    set d [distance [net_centre $net] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no tree net with room for another load"
  }
  list $best $best_distance
}

proc join_new_flops {flops chain_file output_file synchronizer_pattern} {
  set block [ord::get_db_block]
  set limit 8

  # Clock and reset from the leaves of the trees that the reference
  # registers hang on
  foreach entry $::tree_pins {
    lassign $entry inst pin reference
    set root [tree_root [[$reference findITerm $pin] getNet]]
    set leaves [tree_leaves $root $pin]
    lassign [nearest_with_room $leaves [instance_centre $inst] $limit] net far
    connect_pin [$inst findITerm $pin] $net
    puts [format "%s/%s on %s, %.1f um away" [$inst getName] $pin [$net getName] [micron $far]]
  }

  # Scan enable from the nearest scan flop's enable net with room
  set enables {}
  foreach inst [scan_flops] {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [lsearch -exact $::new_flops $inst] < 0} {
      dict set enables [$net getName] $net
    }
  }
  set entries [lmap net [dict values $enables] { list $net [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]] }]
  foreach inst $flops {
    lassign [nearest_with_room $entries [instance_centre $inst] $limit] net far
    connect_pin [$inst findITerm SCE] $net
    set entries [lmap entry $entries { lassign $entry other loads; list $other [expr {$other eq $net ? $loads + 1 : $loads}] }]
    puts [format "%s/SCE on %s, %.1f um away" [$inst getName] [$net getName] [micron $far]]
  }

  # One new flop into each core clock chain, between two flops of the top
  # (the chains go on through the tiles) and never after a synchronizer's
  # first stage. Of all ways to share the flops among the chains, the one
  # that adds the least wire is taken.
  set chains [read_chains $chain_file]
  set costs [dict create]
  foreach inst $flops {
    set point [instance_centre $inst]
    dict for {index names} $chains {
      if {[clock_port [find_instance [lindex $names 0]]] ne "clk"} {
        continue
      }
      set best ""
      for {set at 1} {$at < [llength $names]} {incr at} {
        set previous [lindex $names [expr {$at - 1}]]
        set following [lindex $names $at]
        if {[string match $synchronizer_pattern $previous] || [string first / $previous$following] >= 0} {
          continue
        }
        set before [instance_centre [find_instance $previous]]
        set after [instance_centre [find_instance $following]]
        set added [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
        if {$best eq "" || $added < [lindex $best 1]} {
          set best [list $at $added]
        }
      }
      if {$best ne ""} {
        dict set costs [$inst getName] $index $best
      }
    }
  }
  set names [lmap inst $flops { $inst getName }]
  lassign [cheapest_assignment $names $costs {}] total assignment
  if {$total eq ""} {
    error "the new flops cannot each have a core clock chain of their own"
  }
  foreach inst $flops index $assignment {
    set names [dict get $chains $index]
    lassign [dict get $costs [$inst getName] $index] at added
    set next [find_instance [lindex $names $at]]
    set input [[$next findITerm SCD] getNet]
    connect_pin [$inst findITerm SCD] $input
    [$next findITerm SCD] disconnect
    connect_pin [$next findITerm SCD] [[$inst findITerm Q] getNet]
    dict set chains $index [linsert $names $at [$inst getName]]
    puts [format "%s in chain %d before %s, %.1f um more wire" [$inst getName] $index [$next getName] [micron $added]]
  }
  write_chains $output_file [dict values $chains]
}

# REPAIR TARGETS
proc read_summary {file} {
  set figures [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2} {
      error "$file: unreadable line '$line'"
    }
    dict set figures {*}$line
  }
  close $in
  foreach key {setup_slack_ns worst_hold_ns} {
    if {![dict exists $figures $key]} {
      error "$file has no $key"
    }
  }
  return $figures
}

# Violations, or worst slacks below the targets
proc eco_short_of {setup_target hold_target} {
  set figures [timing_figures]
  expr {[eco_needed] || [dict get $figures setup_slack_ns] < $setup_target \
    || [dict get $figures worst_hold_ns] < $hold_target}
}

# The chain for each flop, each chain used once, with the least total cost:
# {total {chain of each flop}}, or an empty total if there is none
proc cheapest_assignment {flops costs used} {
  if {![llength $flops]} {
    return {0 {}}
  }
  set flops [lassign $flops flop]
  set best_total ""
  set best {}
  dict for {index entry} [dict get $costs $flop] {
    if {$index in $used} {
      continue
    }
    lassign [cheapest_assignment $flops $costs [concat $used $index]] total rest
    if {$total eq ""} {
      continue
    }
    set total [expr {$total + [lindex $entry 1]}]
    if {$best_total eq "" || $total < $best_total} {
      set best_total $total
      set best [concat $index $rest]
    }
  }
  list $best_total $best
}
