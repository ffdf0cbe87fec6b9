proc level_file {args} {
  file join $::env(FLOW_BUILD) $::design {*}$args
}

proc report_file {name} {
  file mkdir [level_file reports]
  level_file reports $name
}

proc open_netlist {} {
  read_lefs
  read_libraries slow
  read_verilog $::env(FLOW_NETLIST)
  link_design $::design
}

proc open_stage {stage {corner slow}} {
  read_libraries $corner
  read_db [level_file $stage.odb]
}

# Write beside the target first, so that a broken run leaves no stage behind
proc save_stage {stage} {
  set target [level_file $stage.odb]
  write_db $target.new
  file rename -force $target.new $target
}

# Read an SDC and fail on any pattern in it that matches nothing
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_patterns {}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {"-quiet" ni $args} {
        foreach pattern [constraint_patterns $args] {
          if {![llength [::flow_plain_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
            lappend ::unmatched_patterns "QUERY $pattern"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} {
    error $message
  }
  foreach unmatched $::unmatched_patterns {
    puts "Constraint matches nothing: $unmatched"
  }
  if {[llength $::unmatched_patterns]} {
    error "[llength $::unmatched_patterns] patterns in $file match nothing"
  }
}

# The name patterns of a query, its last argument, unless it queries objects
proc constraint_patterns {arguments} {
  if {"-of_objects" in $arguments || [llength $arguments] == 0} {
    return {}
  }
  set last [lindex $arguments end]
  set previous [lindex $arguments end-1]
  if {[string match -* $last] || $previous in {-filter -hsc}} {
    return {}
  }
  return $last
}
