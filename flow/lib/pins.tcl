# Pins that no script fixed, on their allowed edges and clear of the corners
proc place_free_pins {} {
  set exclusions {}
  foreach edge $::pin_exclusions {
    lappend exclusions -exclude $edge
  }
  place_pins -hor_layers $::horizontal_pin_layers -ver_layers $::vertical_pin_layers \
    {*}$exclusions -corner_avoidance $::pin_corner_avoidance -min_distance 2
}
