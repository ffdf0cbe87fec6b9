# Pins that no script fixed, on their allowed edges and clear of the corners
proc place_free_pins {} {
  set exclusions {}
  foreach edge $::pin_exclusions {
    lappend exclusions -exclude $edge
  }
  place_pins -hor_layers $::horizontal_pin_layers -ver_layers $::vertical_pin_layers \
    {*}$exclusions -corner_avoidance $::pin_corner_avoidance -min_distance 2
}

# Every signal pin back at its frozen place, and no pin left out
proc place_frozen_pins {} {
  set block [ord::get_db_block]
  set listed {}
  foreach entry $::frozen_pins {
    lassign $entry name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "frozen pin $name is no port of $::design"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict set listed $name 1
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $listed [$bterm getName]]} {
      error "port [$bterm getName] has no frozen place"
    }
  }
  puts "Frozen pins: [dict size $listed] placed"
}
