# Drivers of the given nets, followed back through buffers and inverters as
# far as a register or a gate, which is included too
proc drivers_to_registers {nets} {
  set drivers {}
  foreach net $nets {
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      lappend drivers $driver
      set pins [lmap mterm [[$driver getMaster] getMTerms] { $mterm getName }]
      set input [$driver getFirstInput]
      if {"CLK" in $pins || [llength $pins] > 4 || $input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  lsort -unique $drivers
}

# Hold instances inside a box of the core, given in microns
proc hold_in_region {name instances x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach inst $instances {
    $region addInst $inst
  }
  puts [format "Region %s: %d instances in (%.1f %.1f) (%.1f %.1f) um" \
    $name [llength $instances] $x0 $y0 $x1 $y1]
}

# Nets on the pins of an instance whose names match a pattern
proc pin_nets {inst pattern} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers whose data input is driven straight from a pin of an instance
# whose name matches a pattern
proc pin_registers {inst pattern} {
  set registers {}
  foreach net [pin_nets $inst $pattern] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers [$iterm getInst]
      }
    }
  }
  lsort -unique $registers
}

# Bounding box in microns of the pins of an instance whose names match a
# pattern, as {x0 y0 x1 y1}
proc pin_box {inst pattern} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "[$inst getName] has no pin $pattern"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  lmap value [list $x0 $y0 $x1 $y1] { micron $value }
}

# Instances that repair put on the way join an existing region
proc join_region {name instances} {
  set region [[ord::get_db_block] findRegion $name]
  set added 0
  foreach inst $instances {
    if {[$inst getRegion] eq "NULL"} {
      $region addInst $inst
      incr added
    }
  }
  puts "Region $name: $added instances added"
}

proc is_buffer {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# The buffer that each port meets is kept through the later repairs, which
# would otherwise take out some that do not pay for themselves in time.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[is_buffer [$inst getMaster]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "Port buffers kept: $kept"
}

# A box of the core, in microns, that the placer keeps free, while tree and
# repair buffers may still stand there
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  puts [format "Soft blockage (%.1f %.1f) (%.1f %.1f) um" $x0 $y0 $x1 $y1]
}

# Registers of a module of the netlist, by the name prefix that synthesis
# keeps on them. A pattern would take the brackets of a generate index as
# a character class.
proc module_registers {module} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"
        && [string first $module. [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no register in $module"
  }
  return $found
}
