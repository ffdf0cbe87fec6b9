source [file join $::env(FLOW_ROOT) flow lib kit.tcl]
# A level may run another level's scripts (FLOW_SCRIPTS in flow/flow.mk)
if {[info exists ::env(FLOW_SCRIPTS)] && $::env(FLOW_SCRIPTS) ne ""} {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_SCRIPTS) setup.tcl]
} else {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_LEVEL) setup.tcl]
}
set folder $::env(FLOW_HANDOFF)
set check $::env(FLOW_CHECK)
set corners {slow typ fast}

proc view {level name} {
  set file [file join $::folder $level $name]
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  return $file
}

proc pvt_name {corner} {
  lindex [corner_suffixes $corner] 0
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# ABSTRACTS
read_lef [platform_lef sg13g2_tech]
read_lef [platform_lef sg13g2_stdcell]
foreach memory $memories {
  read_lef [platform_lef $memory]
}
foreach block $blocks {
  read_lef [view $block $block.lef]
}

# LIBRARIES OF EACH CORNER
# Cells and SRAMs from the kit, hardened blocks from their hand-off views
proc corner_libraries {corner} {
  lassign [corner_suffixes $corner] cell_suffix memory_suffix
  set files [list [kit_file sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]]
  foreach memory $::memories {
    lappend files [kit_file sg13g2_sram lib ${memory}_$memory_suffix.lib]
  }
  foreach block $::blocks {
    lappend files [view $block ${block}_[pvt_name $corner].lib]
  }
  return $files
}

define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}

# NETLIST
if {$check eq "supply"} {
  set netlist_file [view $design $design.pg.v]
} else {
  set netlist_file [view $design $design.v]
}
# The timer's netlist reader knows no supply pins, so it drops those
# connections with a warning for each, and they are counted from the text
# below instead.
suppress_message STA 201
read_verilog $netlist_file
link_design $design
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
if {$instances == 0} {
  fail "$design: [file tail $netlist_file] has no instances"
}
puts "$design: [file tail $netlist_file] links, $instances instances, [llength [$block getBTerms]] ports"

# SUPPLIES
# Every supply pin of every instance is named in the netlist with supplies
if {$check eq "supply"} {
  set in [open $netlist_file]
  set text [read $in]
  close $in
  set named {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\(} $statement -> master name]} {
      continue
    }
    set pins [lmap {- pin} [regexp -all -inline {\.(\\\S+|\w+)\s*\(} $statement] { string trimleft $pin \\ }]
    dict set named [string map {\\ {}} $name] $pins
  }
  set open 0
  set tied 0
  foreach inst [$block getInsts] {
    set pins {}
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $named $name]} {
      set pins [dict get $named $name]
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] in $pins} {
        incr tied
      } else {
        incr open
        if {$open <= 5} {
          puts "[$inst getName]/[$mterm getName] is not connected"
        }
      }
    }
  }
  if {$open || !$tied} {
    fail "$design: $open supply pins are unconnected in [file tail $netlist_file]"
  }
  puts "$design: all $tied supply pins connected"
  exit 0
}

# CONSTRAINTS AND PARASITICS
read_sdc [view $design $design.$check.sdc]
if {![llength [all_clocks]]} {
  fail "$design: the $check constraints define no clock"
}
foreach corner $corners {
  read_spef -corner $corner [view $design ${design}_$corner.spef]
}

# Every driver with a load has its wire in the parasitics of each corner.
# The chain outputs of the last tile drive nothing at the top, so they have
# no wire to extract.
proc unannotated_loaded_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (partially )?unannotated drivers} $line]} {
      set section found
    } elseif {[string trim $line] ne ""} {
      if {$section eq ""} {
        fail "unreadable parasitic annotation report: $line"
      }
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      if {![llength $driver]} {
        set driver [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $driver]
      if {![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend missing $name
      }
    }
  }
  if {$section eq ""} {
    fail "unreadable parasitic annotation report"
  }
  return $missing
}

foreach corner $corners {
  sta::set_cmd_scene [sta::find_scene $corner]
  set missing [unannotated_loaded_drivers]
  if {[llength $missing]} {
    fail "$design: [llength $missing] loaded drivers have no parasitics at the $corner corner, such as [lindex $missing 0]"
  }
}
puts "$design: every loaded driver has parasitics at every corner"

set unit [sta::time_ui_sta 1.0]
foreach delay {max min} {
  set worst [sta::worst_slack_cmd $delay]
  if {abs($worst) > 1e-6} {
    fail "$design: no timed $delay path in the $check mode"
  }
  puts [format "%s: %s mode, worst %s slack over the corners %.3f ns" $design $check $delay [expr {$worst / $unit}]]
}
if {$check ne "func"} {
  exit 0
}

# OWN ABSTRACT
# Read after linking, so that the netlist is not bound to it
read_lef [view $design $design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
  fail "$design.lef holds no block $design"
}
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    incr signals
  }
}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    fail "$design.lef lacks the pin [$bterm getName]"
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "$design.lef gives [$bterm getName] as [$mterm getIoType], the netlist as [$bterm getIoType]"
  }
}
if {[llength $supplies] < 2} {
  fail "$design.lef has [llength $supplies] supply pins"
}
if {$signals != [llength [$block getBTerms]]} {
  fail "$design.lef has $signals signal pins, the netlist [llength [$block getBTerms]] ports"
}
puts [format "%s: abstract %.2f by %.2f um, %d signal pins, supplies %s" $design \
  [micron [$master getWidth]] [micron [$master getHeight]] $signals $supplies]

# OWN TIMING VIEWS
foreach corner $::env(FLOW_TIMING_VIEWS) {
  set library ${design}_[pvt_name $corner]
  set name [view $design $library.lib]
  read_liberty -corner $corner $name
  set cell [lindex [get_lib_cells -quiet $library/$design] 0]
  if {$cell eq ""} {
    fail "[file tail $name] holds no cell $design in a library $library"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [get_lib_pins -quiet $library/$design/[$bterm getName]]]} {
      fail "[file tail $name] lacks the pin [$bterm getName]"
    }
  }
  puts "$design: [file tail $name] has every signal port of the netlist"
}
