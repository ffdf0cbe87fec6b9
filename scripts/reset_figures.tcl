foreach library [glob [file join $::env(FLOW_ROOT) flow lib *.tcl]] {
  source $library
}
source [file join $::env(FLOW_ROOT) flow $::env(FLOW_LEVEL) setup.tcl]

# FINAL DATABASE
# The flow's scenes, with the final stage's parasitics
set ::clock_tree_built 1
foreach corner $::scene_corners {
  read_libraries $corner
}
read_db [level_file final final.odb]
source $::rc_settings
foreach mode {func shift} {
  set_mode $mode
}
foreach mode {func shift} {
  foreach corner $::scene_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner]
  }
}
read_modes
foreach scene [sta::scenes] {
  set name [$scene name]
  read_spef -corner $name [level_file final final_[lindex [split $name _] end].spef]
}

# TREE
if {[info exists reset_synchronizer]} {
  set root [[[lindex [reset_synchronizer $reset_synchronizer] end] getFirstOutput] getNet]
  set groups {registers */RESET_B tiles u_tile*/rst_n}
} else {
  set root [port_net rst_n]
  set groups {registers */RESET_B}
}
lassign [buffer_tree_figures $root] loads shallowest deepest buffers area
puts [format "%s: %d loads, %d buffers of %.0f um2" $design $loads $buffers $area]
foreach {group pattern} $groups {
  lassign [buffer_tree_figures $root $pattern] loads shallowest deepest
  puts [format "%s: %d %s, %d to %d buffers deep" $design $loads $group $shallowest $deepest]
}

# CHECKS
dict for {check slack} [reset_check_slacks] {
  puts "$design: $check $slack ns"
}
