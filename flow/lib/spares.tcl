# SPARE CELLS
# Cells of one cluster and how many of each
set spare_cells {
  sg13g2_sdfrbpq_1 2
  sg13g2_and2_1 6
  sg13g2_a22oi_1 2
  sg13g2_nor2b_1 2
  sg13g2_inv_2 2
  sg13g2_buf_2 2
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_a221oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8                 ;# the cells' fanout limit binds tie nets too
set spare_row_width 30.0               ;# first arrangement of a cluster, before legalizing

proc spare_kind {master} {
  regsub {^sg13g2_(.*)_[0-9]+$} $master {\1}
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# One cluster of spare cells around a point given in microns, with the
# given mix of cells. Every input is tied low, by tie cells of their own near
# the cluster, and no output is connected. The flops are held in reset with
# their clock low, so they are no clock sinks and never switch.
proc add_spare_cluster {name x y mix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  dict for {master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_[spare_kind $master]_$index]
      if {$inst eq "NULL"} {
        error "spare cell ${name}_[spare_kind $master]_$index could not be made"
      }
      lappend cells $inst
    }
  }

  # Each tie takes whole cells, up to its fanout
  set ties {}
  set net "NULL"
  set loads $::spare_tie_fanout
  foreach inst $cells {
    set pins [input_pins $inst]
    if {$loads + [llength $pins] > $::spare_tie_fanout} {
      set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie_[llength $ties]]
      set net [odb::dbNet_create $block ${name}_low_[llength $ties]]
      [$tie getFirstOutput] connect $net
      lappend ties $tie
      set loads 0
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    incr loads [llength $pins]
  }

  # Rows of about the given width, centred on the point
  set placed [concat $ties $cells]
  set rows {}
  set row {}
  set width 0.0
  foreach inst $placed {
    set cell_width [micron [[$inst getMaster] getWidth]]
    if {$width > 0 && $width + $cell_width > $::spare_row_width} {
      lappend rows [list $width $row]
      set row {}
      set width 0.0
    }
    lappend row $inst
    set width [expr {$width + $cell_width}]
  }
  lappend rows [list $width $row]
  set height [micron [[[lindex $placed 0] getMaster] getHeight]]
  set top [expr {$y + [llength $rows] * $height / 2.0}]
  foreach entry $rows {
    lassign $entry width row
    set left [expr {$x - $width / 2.0}]
    set top [expr {$top - $height}]
    foreach inst $row {
      $inst setLocation [dbu $left] [dbu $top]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [micron [[$inst getMaster] getWidth]]}]
    }
  }

  # A spare flop under dont_touch stops the clock tree builder, so only the
  # gates and ties are held. Repair leaves the flops alone because nothing
  # reads them and their pins lie on held nets.
  foreach inst $placed {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach tie $ties {
    [[$tie getFirstOutput] getNet] setDoNotTouch 1
  }
  return $placed
}

# Clusters given as {NAME X Y ?MIX?}, in microns, each with the level's
# mix unless it names its own
proc add_spares {clusters} {
  set total 0
  foreach cluster $clusters {
    lassign $cluster name x y mix
    if {$mix eq ""} {
      set mix $::spare_cells
    }
    dict set ::spare_mixes $name $mix
    set cells [add_spare_cluster $name $x $y $mix]
    incr total [llength $cells]
    puts [format "Spare cluster %s at (%.1f %.1f) um: %d cells" $name $x $y [llength $cells]]
  }
  global_connect
  puts "Spare cells: $total in [llength $clusters] clusters"
}

# Centres of a grid of columns by rows over the core, in microns
proc grid_centres {columns rows} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [micron [$core xMin]]
  set y0 [micron [$core yMin]]
  set step_x [expr {[micron [$core dx]] / $columns}]
  set step_y [expr {[micron [$core dy]] / $rows}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list $column $row [expr {$x0 + ($column + 0.5) * $step_x}] \
        [expr {$y0 + ($row + 0.5) * $step_y}]]
    }
  }
  return $centres
}

# Centres of instances cut into groups of equal count along the longer side
# of their spread
proc group_centres {insts count} {
  if {[llength $insts] < $count} {
    error "[llength $insts] instances for $count spare clusters"
  }
  set entries [lmap inst $insts { flop_location $inst }]
  set xs [lsort -real [lmap entry $entries { lindex $entry 1 }]]
  set ys [lsort -real [lmap entry $entries { lindex $entry 2 }]]
  set axis 2
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set axis 1
  }
  set centres {}
  foreach piece [balanced_pieces [lsort -real -index $axis $entries] $count] {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $piece {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    lappend centres [list [expr {$sum_x / [llength $piece]}] [expr {$sum_y / [llength $piece]}]]
  }
  return $centres
}

# Flops whose names start with a module's instance name
proc module_flops {module} {
  set found {}
  foreach inst [scan_flops] {
    if {[string match $module.* [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no flop in $module"
  }
  return $found
}

# Every cluster is whole and placed, its gates and ties held, and every
# input of its cells on a tie net of its own
proc check_spares {clusters} {
  set block [ord::get_db_block]
  set faults {}
  set cells 0
  foreach name $clusters {
    set mix $::spare_cells
    if {[info exists ::spare_mixes] && [dict exists $::spare_mixes $name]} {
      set mix [dict get $::spare_mixes $name]
    }
    dict for {master count} $mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [$block findInst ${name}_[spare_kind $master]_$index]
        if {$inst eq "NULL"} {
          lappend faults "${name}_[spare_kind $master]_$index is missing"
          continue
        }
        incr cells
        set cell [$inst getName]
        if {[[$inst getMaster] getName] ne $master} {
          lappend faults "$cell is a [[$inst getMaster] getName], not a $master"
        }
        if {![$inst isPlaced]} {
          lappend faults "$cell is not placed"
        }
        if {[$inst findITerm CLK] eq "NULL" && ![$inst isDoNotTouch]} {
          lappend faults "$cell is not held"
        }
        foreach iterm [input_pins $inst] {
          set net [$iterm getNet]
          set pin $cell/[[$iterm getMTerm] getName]
          if {$net eq "NULL"} {
            lappend faults "$pin is open"
            continue
          }
          set driver [net_driver $net]
          if {![string match ${name}_low_* [$net getName]] || $driver eq "NULL"
              || [[$driver getMaster] getName] ne $::spare_tie} {
            lappend faults "$pin is on [$net getName]"
          }
        }
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend faults "$cell/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
          }
        }
      }
    }
  }
  foreach fault [lrange $faults 0 9] {
    puts "Spare cells: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] faults in the spare cells"
  }
  puts "Spare cells: $cells in [llength $clusters] clusters, whole"
}
