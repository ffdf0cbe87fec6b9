foreach file $::env(TRIAL_LIBERTY) {
  read_liberty $file
}
read_db $::env(TRIAL_START)
set block [ord::get_db_block]

# START CENSUS
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# HOLDS
# Spares, and the nets that the edited netlist joins, are held in the start;
# the command refuses to change a held cell or net (ECO-0017).
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# EDITED NETLIST
set command $::env(TRIAL_COMMAND)
switch $command {
  update_netlist { update_netlist $::env(TRIAL_NETLIST) }
  update_layout { update_layout -skip_repair $::env(TRIAL_NETLIST) }
  default { error "unknown trial command $command" }
}

# CENSUS AFTER
set added {}
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $start] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts "trial $command: [llength $added] cells added, $removed removed, $moved moved, $resized resized"
foreach line [lrange $added 0 9] {
  puts "trial $command: added $line"
}
