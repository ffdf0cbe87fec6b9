foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join $::env(FLOW_ROOT) flow bicske_dds setup.tcl]

set ::clock_tree_built 1
open_scenes start
set block [ord::get_db_block]

# START CENSUS
# Every cell keeps its master and place, so the change stays in the metal.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARE CONNECTIONS
# Each line moves one pin to a net, as the plan's script wrote it. Holds on
# the cells and nets met are cleared for the move and set again after it.
# The database keeps the brackets of bus bits escaped in some names
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_by_name {block kind name} {
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [escaped $name]]
  }
  return $found
}

proc plain {name} {
  string map {\\ {}} $name
}

proc find_net_or_make {block name} {
  set net [find_by_name $block Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set changed_nets {}
set held_cells {}
set held_nets {}
set moves 0
set in [open $::env(FLOW_ECO_CONNECTIONS)]
while {[gets $in line] >= 0} {
  lassign [split $line \t] cell pin old new
  set inst [find_by_name $block Inst $cell]
  if {$inst eq "NULL"} {
    error "ECO: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $cell has no pin $pin"
  }
  set present [$iterm getNet]
  set present_name [expr {$present eq "NULL" ? "-" : [plain [$present getName]]}]
  if {$present_name ne $old} {
    error "ECO: $cell/$pin is on $present_name, the plan expects $old"
  }
  if {[$inst isDoNotTouch]} {
    dict set held_cells $cell 1
    $inst setDoNotTouch 0
  }
  set target [find_net_or_make $block $new]
  foreach net [list $present $target] {
    if {$net ne "NULL"} {
      if {[$net isDoNotTouch]} {
        dict set held_nets [$net getName] 1
        $net setDoNotTouch 0
      }
      dict set changed_nets [$net getName] $net
    }
  }
  $iterm disconnect
  $iterm connect $target
  incr moves
}
close $in
puts "ECO: $moves pin moves on [dict size $changed_nets] nets"

# TIES LEFT WITHOUT LOADS
# A tie whose pins all went to the change takes over one tied pin of
# another tie of its cluster. A net with a driver alone has no parasitics for
# the timed scan check, and a tie on no net would count as a removed cell in
# sign-off's frozen comparison. Any other changed net left without a load is
# a fault of the plan.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  if {[llength [net_loads $net]]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne $spare_tie} {
    error "ECO: $name has a driver and no load"
  }
  regsub {_low_[0-9]+$} [plain $name] {} cluster
  set donor "NULL"
  foreach candidate [lsort [lmap other [$block getNets] { $other getName }]] {
    if {[string match ${cluster}_low_* $candidate] && $candidate ne $name} {
      set other [$block findNet $candidate]
      if {[llength [net_loads $other]] > 1} {
        set donor $other
        break
      }
    }
  }
  if {$donor eq "NULL"} {
    error "ECO: no tie of $cluster can give $name a load"
  }
  set pin [lindex [net_loads $donor] 0]
  set cell [$pin getInst]
  foreach held [list $donor $net] {
    if {[$held isDoNotTouch]} {
      dict set held_nets [$held getName] 1
      $held setDoNotTouch 0
    }
  }
  if {[$cell isDoNotTouch]} {
    dict set held_cells [$cell getName] 1
    $cell setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $net
  dict set changed_nets [$donor getName] $donor
  puts "ECO: [$cell getName]/[[$pin getMTerm] getName] moves from [$donor getName] to $name, whose tie had no load left"
}

# ROUTE OF THE CHANGED NETS
# Only the changed nets lose their wires. Global routing may still move a
# few neighbours out of congested edges, and the detailed route follows
# their new guides. The router stays on Metal1 to
# Metal5, so TopMetal1 and TopMetal2 keep the release's shapes.
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [report_file eco.drc.rpt] -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
check_antennas -report_file [report_file eco.antenna.rpt]

dict for {name value} $held_cells {
  [find_by_name $block Inst $name] setDoNotTouch 1
}
dict for {name value} $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# BASE LAYERS
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "ECO: $name is new"
    incr faults
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: $name changed master or place"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "ECO: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells are gone"
  incr faults
}
if {$faults} {
  error "ECO: $faults cells differ from the start"
}
puts "ECO: every one of [dict size $start_cells] cells has its master and place"

# REPORTS
file mkdir [level_file eco]
write_db [level_file eco eco.odb.new]
report_routed_design eco $eco_setup_slack_limit $hold_slack_limit
write_def [level_file eco eco.def]
file rename -force [level_file eco eco.odb.new] [level_file eco eco.odb]
