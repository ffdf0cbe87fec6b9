# A trial at another core clock passes its period in FLOW_CORE_PERIOD, and
# the constraints read it as ::core_period.
if {[info exists ::env(FLOW_CORE_PERIOD)] && $::env(FLOW_CORE_PERIOD) ne ""} {
  set ::core_period $::env(FLOW_CORE_PERIOD)
}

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

# The functional and the shift mode, each at the slow and the fast corner.
# Repairs then see hold on the scan paths too, which functional mode hides
# behind its case analysis.
set scene_corners {slow fast}

proc open_scenes {stage} {
  foreach corner $::scene_corners {
    read_libraries $corner
  }
  read_db [level_file $stage.odb]
  foreach mode {func shift} {
    set_mode $mode
  }
  foreach mode {func shift} {
    foreach corner $::scene_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner]
    }
  }
  read_modes
  set_extracted_rc
  set_dont_use $::dont_use
}

proc read_modes {} {
  read_constraints $::env(FLOW_SDC) func
  read_constraints $::env(FLOW_SHIFT_SDC) shift
  set_mode func
}

# The worst setup slack that a stage may end with, a share of the core
# clock's period as the constraints set it
proc setup_slack_limit {} {
  format %.3f [expr {-$::setup_slack_share * [get_property [get_clocks clk] period]}]
}

# Write beside the target first, so that a broken run leaves no stage behind
proc save_stage {stage} {
  write_stage $stage
  commit_stage $stage
}

# A routed stage is written ahead of its extraction, which may drop the
# router's patches, and is put in place once its reports are done.
proc write_stage {stage} {
  write_db [level_file $stage.odb].new
}

proc commit_stage {stage} {
  set target [level_file $stage.odb]
  file rename -force $target.new $target
}

# Read an SDC and fail on any pattern in it that matches nothing
proc read_constraints {file {mode ""}} {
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
  set options {}
  if {$mode ne ""} {
    set options [list -mode $mode]
  }
  set failed [catch {read_sdc {*}$options $file} message]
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

# The kit's extraction rules are nominal. The slow and the fast corner take
# the capacitance spread of its other rule sets, as sign-off does.
set capacitance_spread {slow 1.12 typ 1.0 fast 0.88}

proc extraction_rules {} {
  file join $::env(FLOW_HOME) platforms ihp-sg13g2 IHP_rcx_patterns.rules
}

# Extract the routed wires and write one SPEF for each corner, as FOLDER/CORNER.spef
proc write_corner_parasitics {folder corners} {
  file mkdir $folder
  set_cut_resistance
  extract_parasitics -ext_model_file [extraction_rules]
  set nominal [file join $folder nominal.spef]
  write_spef $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  file delete $nominal
  set files {}
  foreach corner $corners {
    set scale [dict get $::capacitance_spread $corner]
    set file [file join $folder $corner.spef]
    set out [open $file w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $out
    dict set files $corner $file
  }
  return $files
}

# Extracted parasitics for every scene of the session
proc read_extracted_parasitics {folder} {
  set files [write_corner_parasitics $folder $::scene_corners]
  foreach scene [sta::scenes] {
    set name [$scene name]
    read_spef -corner $name [dict get $files [lindex [split $name _] end]]
  }
}

# Slew, capacitance or fanout violations left in the design, or setup or
# hold below a limit in ns
proc eco_needed {{hold_limit 0.0} {setup_limit 0.0}} {
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set unit [sta::time_ui_sta 1.0]
  set setup [expr {[sta::worst_slack_cmd max] / $unit}]
  set hold [expr {[sta::worst_slack_cmd min] / $unit}]
  expr {$setup < $setup_limit || $hold < $hold_limit || $violations > 0}
}

# One round of repair on a routed design: the fill is taken out, cells are
# repaired and legalized, and the nets they touched are routed again
proc eco_round {setup_margin hold_margin diode fill_cells bottom top drc_report} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  repair_antennas $diode
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top
}

# Hand-off files of a routed level: database, DEF, netlist, constraints of
# the functional mode, SPEF for each corner and a timing summary
proc write_final_views {} {
  set folder [level_file final]
  file mkdir $folder
  write_db [file join $folder final.odb]
  write_def [file join $folder final.def]
  write_verilog [file join $folder final.v]
  write_sdc -mode func [file join $folder final.sdc]
  set files [write_corner_parasitics $folder {slow typ fast}]
  dict for {corner file} $files {
    file rename -force $file [file join $folder final_$corner.spef]
  }
  foreach scene [sta::scenes] {
    set name [$scene name]
    read_spef -corner $name [file join $folder final_[lindex [split $name _] end].spef]
  }
  report_timing_files final
  write_summary final [timing_figures]
}
