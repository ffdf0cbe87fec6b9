# Swap every flop for its scan twin. Until the chains are stitched, the scan
# input is joined to D, so the flop keeps its function in either mode and
# the scan input is timed like D.
proc replace_scan_flops {twins scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net $scan_enable for the scan enable"
  }
  set replaced 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
      continue
    }
    set master [$db findMaster [dict get $twins $old_master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    set data [[$twin findITerm D] getNet]
    if {$data ne "NULL"} {
      [$twin findITerm SCD] connect $data
    }
    incr replaced
  }
  puts "Replaced $replaced flops by their scan twins"
  set plain [plain_flops]
  if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
  }
}

# Flops without a scan input, clock gates aside
proc plain_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins [lmap mterm [$master getMTerms] { $mterm getName }]
    if {"CLK" in $pins && "SCE" ni $pins && "GCLK" ni $pins} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Scan flops of the design, clock gates aside
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# The port that clocks a register, traced back through buffers, inverters
# and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver getFirstInput]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc flop_location {inst} {
  set box [$inst getBBox]
  list $inst [micron [$box xCenter]] [micron [$box yCenter]]
}

# Flops in bands of the given height, taken upwards (or downwards) and
# across each band in alternate directions
proc serpentine {entries band {direction up}} {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int(floor([lindex $entry 2] / $band))}] $entry
  }
  set order [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set order [lreverse $order]
  }
  set result {}
  set forward 1
  foreach key $order {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set forward [expr {!$forward}]
  }
  return $result
}

# Cut a list into pieces whose lengths differ by one at most
proc balanced_pieces {items count} {
  set pieces {}
  set start 0
  set total [llength $items]
  for {set piece 0} {$piece < $count} {incr piece} {
    set end [expr {($piece + 1) * $total / $count}]
    lappend pieces [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

# The flop whose D input is driven by the given flop's Q
proc next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCE] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Every synchronizer's second stage follows its first stage in the order,
# so that a first stage feeds nothing but the next flop of its synchronizer.
proc keep_synchronizers_together {order pattern} {
  set names [lmap inst $order { $inst getName }]
  foreach inst $order {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set second [next_stage $inst]
    if {$second eq "NULL" || [lsearch -exact $order $second] < 0} {
      error "synchronizer stage [$inst getName] has no second stage in its chain"
    }
    set order [lsearch -all -inline -not -exact $order $second]
    set at [lsearch -exact $order $inst]
    set order [linsert $order [expr {$at + 1}] $second]
  }
  return $order
}

# Split an ordered list into chains of balanced length, where no chain ends
# on a synchronizer's first stage
proc cut_chains {order count pattern} {
  set chains {}
  set start 0
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    while {$end < $total && [string match $pattern [[lindex $order [expr {$end - 1}]] getName]]} {
      incr end
    }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# Remove the cells that drove a net which lost its last load, back to the
# first cell that still drives something else
proc prune_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set inputs {}
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      prune_net $input
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# The net on a flop's Q, made if the flop uses only its other output
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Move a load pin onto another net, and clear what fed its old one
proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  prune_net $old
}

# An output port is driven from the given net through a buffer of its own
proc drive_port {name net buffer_master} {
  set block [ord::get_db_block]
  set port [port_net $name]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      prune_net_inputs [$iterm getInst]
    }
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master "[regsub -all {[][]} $name _]buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return $buffer
}

# A cell whose output lost its net is removed with what fed it alone
proc prune_net_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    prune_net $net
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Join the flops of a chain from a net to the last flop, whose output net
# is returned
proc stitch_chain {input flops} {
  set net $input
  foreach inst $flops {
    reconnect [$inst findITerm SCD] $net
    set net [output_net $inst]
  }
  return $net
}

proc write_chains {file chains} {
  file mkdir [file dirname $file]
  set out [open $file w]
  set index 0
  foreach chain $chains {
    foreach name $chain {
      puts $out "$index [string map {\\ {}} $name]"
    }
    incr index
  }
  close $out
}

# Chains that each take a vertical strip of the core, up the west half of
# the strip and down its east half
proc strip_chains {flops count band pattern} {
  set entries [lsort -real -index 1 [lmap inst $flops { flop_location $inst }]]
  set chains {}
  foreach strip [balanced_pieces $entries $count] {
    set half [expr {([llength $strip] + 1) / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band up] \
      [serpentine [lrange $strip $half end] $band down]]
    lappend chains [keep_synchronizers_together [lmap entry $order { lindex $entry 0 }] $pattern]
  }
  return $chains
}

# Flops of one clock in bands across the die, synchronizer stages together
proc band_order {flops band pattern} {
  set order [serpentine [lmap inst $flops { flop_location $inst }] $band]
  keep_synchronizers_together [lmap entry $order { lindex $entry 0 }] $pattern
}

# Instance names of each chain of a chain file, by chain
proc read_chains {file} {
  set chains {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2 || ![string is integer [lindex $line 0]]} {
      error "$file: unreadable line '$line'"
    }
    dict lappend chains [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $chains
}

# The net on an instance's output pin, made if the pin is free
proc instance_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[regsub -all {[][]} $pin _]"]
    $iterm connect $net
  }
  return $net
}
