foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
# A level may run another level's scripts (FLOW_SCRIPTS in flow/flow.mk)
if {[info exists ::env(FLOW_SCRIPTS)] && $::env(FLOW_SCRIPTS) ne ""} {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_SCRIPTS) setup.tcl]
} else {
  source [file join $::env(FLOW_ROOT) flow $::env(FLOW_LEVEL) setup.tcl]
}

read_lefs
read_def $::env(FLOW_DEF)

if {$::env(FLOW_IMAGE_VIEW) ne "floorplan"} {
  # The supply grid would hide the cells, and the rails make the file large
  save_image -width $::env(FLOW_IMAGE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Layers/Metal1 false} $::env(FLOW_IMAGE)
  exit
}

# FLOORPLAN VIEW
# Macros, regions and placed cells, with no wires, fill or keep-outs.
# Registers keep their unit's name through synthesis, so each unit's
# registers are coloured to show where it was placed, and a legend below
# the die names the colours.
set units {
  bicske_dds {
    {SRAM read data} {u_sram*.read_data*}
    players {u_player*}
    {register file} {u_core_regs.* u_apb_regs.*}
    {link, chain merge} {u_link_rx.* u_chain_merge.*}
    {DAC register} {u_dac_out.*}
    {memory self-test} {u_mbist.*}
  }
  dds_tile {
    update {u_update.*}
    {lane 0} {u_lane0.*}
    {lane 1} {u_lane1.*}
    phase {u_phase.*}
    realign {u_realign.*}
    chain {u_chain.*}
    amplitude {u_amplitude.*}
  }
}
# The viewer's highlight colours in group order, dark green left out
set groups {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 6 #c040c0 7 #4060ff}

set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [micron [$die xMin]]
set y0 [micron [$die yMin]]
set x1 [micron [$die xMax]]
set y1 [micron [$die yMax]]
set resolution [expr {($x1 - $x0) / $::env(FLOW_IMAGE_WIDTH)}]

set columns [expr {max(1, $::env(FLOW_IMAGE_WIDTH) / 170)}]
set line [expr {18 * $resolution}]
# A level that runs another level's scripts takes that level's units
set unit_level $design
if {![dict exists $units $unit_level]} {
  set unit_level $::env(FLOW_SCRIPTS)
}
set entries [dict get $units $unit_level]
set rows [expr {([dict size $entries] + $columns - 1) / $columns}]
set index 0
foreach {name patterns} $entries {
  lassign [lrange $groups [expr {2 * $index}] [expr {2 * $index + 1}]] group colour
  foreach pattern $patterns {
    if {![select -type Inst -name $pattern -highlight $group]} {
      error "no instance matches $pattern"
    }
  }
  set x [expr {$x0 + ($index % $columns) * ($x1 - $x0) / $columns + 4 * $resolution}]
  set y [expr {$y0 - ($index / $columns + 0.5) * $line}]
  add_label -position [list $x $y] -anchor {left center} -color $colour -size 11 $name
  incr index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    add_label -position [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [micron [expr {([$box yMin] + [$box yMax]) / 2}]]] -anchor center -color white -size 12 \
      [lindex [split [$inst getName] .] 0]
  }
}

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
foreach {option value} {
  Nets/Power false
  Nets/Ground false
  {Instances/Physical/Fill cell} false
  Misc/Instances/Names false
  Misc/Regions true
  Misc/Labels true
  Blockages/Placement false
} {
  lappend options -display_option [list $option $value]
}

# The viewer writes nothing for a width alone, so the area is given
save_image -area [list $x0 [expr {$y0 - $rows * $line - 2 * $resolution}] $x1 $y1] \
  -resolution $resolution {*}$options $::env(FLOW_IMAGE)
exit
