# Worst path of each path class of a routed level, at one corner, mode and core period
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set ::core_period $::env(PERIOD)
set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
if {$level eq "bicske_dds"} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$memory_corner($corner).lib
  read_liberty $build/dds_tile/views/dds_tile_$corner.lib
}
read_db $build/$level/final/final.odb
read_spef $build/$level/final/final_$corner.spef
set sdc [expr {$mode eq "func" ? "constraints/$level.sdc" : "constraints/$level.shift.sdc"}]
# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "level $level corner $corner mode $mode period $::core_period"
set unit [sta::time_ui_sta 1.0]
puts $out [format "overall worst setup %.3f hold %.3f" [expr {[sta::worst_slack_cmd max] / $unit}] [expr {[sta::worst_slack_cmd min] / $unit}]]

proc worst {out label kind spec} {
  set paths [uplevel #0 [concat find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack $spec]]
  if {![llength $paths]} {
    puts $out "$label: no path"
    return
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  puts $out [format "%-28s %-4s %7.3f  %s -> %s" $label $kind [get_property $path slack] \
    [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
}

foreach {label args} $::env(CLASSES) {
  foreach kind {max min} {
    if {[catch {worst $out $label $kind $args} message]} {
      puts $out "$label $kind: $message"
    }
  }
}
close $out
if {[info exists ::env(DETAIL)]} {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
}
