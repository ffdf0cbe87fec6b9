proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting CHECK_LEVEL]
set view [setting CHECK_VIEW]
set tile_module [setting CHECK_TILE]
set tile_clocks [setting CHECK_TILE_CLOCKS]
set output_file [setting CHECK_OUTPUT]

# DESIGN
foreach liberty [setting CHECK_LIBERTY] {
  read_liberty $liberty
}
if {$view eq "flat"} {
  foreach netlist [setting CHECK_NETLISTS] {
    read_verilog $netlist
  }
  link_design -hier $level
} else {
  read_db [setting CHECK_DB]
}

# PARASITICS
foreach {path spef} [setting CHECK_SPEF] {
  if {![file readable $spef]} {
    error "no parasitics file $spef"
  }
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# CONSTRAINTS
# Clock path slew limits are caught on their way into the timer, because
# no query returns them.
set ::clock_path_slew_limits {}
rename ::set_max_transition ::checks_plain_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set value [lindex [lsearch -inline -all -not -glob [lrange $args 0 end-1] -*] 0]
    foreach clock [get_clocks -quiet $objects] {
      lappend ::clock_path_slew_limits [get_name $clock] $value
    }
    if {![llength [get_clocks -quiet $objects]]} {
      error "set_max_transition -clock_path names no clock: $args"
    }
  }
  uplevel 1 [list ::checks_plain_set_max_transition {*}$args]
}
# Port budgets count from the register nearest the mean clock arrival of
# the level's own registers, as sign-off counts them with the tiles and SRAMs
# as macros. The helper that the constraints source would take the tiles'
# flops into that mean in the flat view, so once it is read, at_mean_arrival
# gives way to one that leaves out every register inside a tile, the same in
# both views. Counted from the ideal edge instead, port paths read about one
# clock insertion worse than sign-off's (-0.095 ns at scan_out[0] in release
# 1.4, where sign-off read +1.885 ns).
proc own_registers {clock} {
  set tiles [lmap tile [get_cells -quiet -filter "ref_name == [setting CHECK_TILE]"] { get_full_name $tile }]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $pin]
    if {[get_property $cell is_macro] || [lsearch -exact $tiles [lindex [split $name /] 0]] >= 0} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend found $pin
    }
  }
  return $found
}

proc reference_register {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [own_registers $clock] {
    lappend arrivals [list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] \
      [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "no register of the level is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  lappend ::reference_registers [list [get_name [get_clocks $clock]] $nearest]
  return $nearest
}

set ::reference_registers {}
proc own_at_mean_arrival {command args} {
  if {[file tail [lindex $command end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} {
      list -clock $clock -reference_pin [get_pins [reference_register $clock]]
    }
  }
}
# The grade's core period, which the constraints read as ::core_period
if {[info exists ::env(CHECK_CORE_PERIOD)] && $::env(CHECK_CORE_PERIOD) ne ""} {
  set ::core_period $::env(CHECK_CORE_PERIOD)
}
trace add execution source leave own_at_mean_arrival
set failed [catch {read_sdc [setting CHECK_SDC]} message]
trace remove execution source leave own_at_mean_arrival
rename ::set_max_transition {}
rename ::checks_plain_set_max_transition ::set_max_transition
if {$failed} {
  error $message
}
set_propagated_clock [all_clocks]

set table [open $output_file.new w]
puts $table "view $level $view"
foreach entry $::reference_registers {
  puts $table [list reference {*}$entry]
}
foreach clock [all_clocks] {
  puts $table [list period [get_name $clock] [format %.4f [get_property $clock period]]]
}

# ANNOTATION
# A driver whose net reaches no load (the chain outputs of the last tile)
# has no wire to extract, so it is counted apart.
proc has_loads {name} {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "unknown driver $name in the parasitic annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set drivers(unannotated) {}
set drivers(partial) {}
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count(unannotated)]} {
    set section unannotated
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count(partial)]} {
    set section partial
  } elseif {[string trim $line] ne ""} {
    if {$section eq ""} {
      error "unreadable parasitic annotation report: $line"
    }
    lappend drivers($section) [string trim $line]
  }
}
set annotation_record annotation
set dangling 0
foreach section {unannotated partial} {
  if {![info exists count($section)] || $count($section) != [llength $drivers($section)]} {
    error "unreadable parasitic annotation report: $annotation"
  }
  set loaded 0
  foreach name $drivers($section) {
    if {[has_loads $name]} {
      incr loaded
    } else {
      incr dangling
    }
  }
  lappend annotation_record $loaded
}
puts $table [concat $annotation_record $dangling]

# BOUNDARY SLACKS
# Every tile pin but the clock, with the worst setup and hold path through
# it. In the model view an input pin is the endpoint of the path, and in the
# flat view a module pin that the path passes.
proc worst_slack {pin min_max} {
  set worst ""
  set endpoint ""
  foreach path_end [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst eq ""} {
    return {none -}
  }
  list [format %.4f $worst] $endpoint
}

set tiles [get_cells -filter "ref_name == $tile_module"]
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin name] in $tile_clocks} {
      continue
    }
    foreach {check min_max} {setup max hold min} {
      lassign [worst_slack $pin $min_max] slack endpoint
      puts $table [list boundary [get_full_name $pin] $check $slack $endpoint]
    }
  }
}

# CONSTANTS
# The logic value that case analysis and ties give each input of the level,
# or each tile input at the top, so that the tile's constraints can be held
# to what the top drives
proc constant_value {object} {
  with_output_to_variable text [list report_constant $object]
  if {![regexp {^\s*(\S+)\s+([01X])\M} $text -> name value]} {
    error "unreadable constant of [get_full_name $object]: $text"
  }
  return $value
}

if {$view eq "level"} {
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $tile_clocks} {
      puts $table [list constant [get_full_name $port] [constant_value $port]]
    }
  }
} elseif {$view eq "model"} {
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      if {[get_property $pin name] ni $tile_clocks} {
        puts $table [list constant [get_full_name $pin] [constant_value $pin]]
      }
    }
  }
}

# CLOCK ARRIVALS
# The tree is judged without the on-chip variation derates, which are a
# margin of the timing checks and not part of its insertion or skew.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set listed {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq $tile_module} {
      set kind tile
    } elseif {[get_property $cell is_memory]} {
      set kind memory
    } else {
      set kind register
    }
    set pin_name [get_full_name $pin]
    foreach tile $tiles {
      if {$kind eq "register" && [string first "[get_full_name $tile]/" $pin_name] == 0} {
        set kind tile_register
      }
    }
    lappend listed $pin_name
    puts $table [list arrival $name $kind $pin_name \
      [format %.4f [get_property $pin arrival_max_rise]] \
      [format %.4f [get_property $pin slew_max]]]
  }

  # SRAM clock pins that clock no register of the macro's model, such as
  # A_BIST_CLK, whose pin only carries timing checks, are left out above.
  foreach cell [get_cells -quiet -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
      set pin_name [get_full_name $pin]
      if {$pin_name in $listed || $name ni [lmap found [get_property $pin clocks] { get_name $found }]} {
        continue
      }
      puts $table [list arrival $name memory $pin_name \
        [format %.4f [get_property $pin arrival_max_rise]] \
        [format %.4f [get_property $pin slew_max]]]
    }
  }
}

# CLOCK PIN SLEWS
foreach {clock limit} $::clock_path_slew_limits {
  puts $table [list slew_limit $clock $limit]
}
if {[llength $::clock_path_slew_limits]} {
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      puts $table [list clock_pin [get_name $clock] [get_full_name $pin] \
        [format %.4f [get_property $pin slew_max]]]
    }
  }
}

puts $table "end"
close $table
file rename -force $output_file.new $output_file
