proc kit_file {library kind name} {
  file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref $library $kind $name
}

# Liberty names of the three corners, cells first and SRAM second
proc corner_suffixes {corner} {
  switch $corner {
    slow { return {slow_1p08V_125C slow_1p08V_125C} }
    typ { return {typ_1p20V_25C typ_1p20V_25C} }
    fast { return {fast_1p32V_m40C fast_1p32V_m55C} }
  }
  error "unknown corner $corner"
}

# Abstract views of the hardened blocks, written by their own flow
proc block_view {block kind {corner slow}} {
  set folder [file join $::env(FLOW_BUILD) $block views]
  if {$kind eq "lef"} {
    return [file join $folder $block.lef]
  }
  file join $folder ${block}_$corner.lib
}

# Abstract views as the flow's platform folder holds them, the same that
# sign-off reads, so that via rules and pitches agree at every check.
proc platform_lef {name} {
  file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef $name.lef
}

proc read_lefs {} {
  read_lef [platform_lef sg13g2_tech]
  read_lef [platform_lef sg13g2_stdcell]
  foreach memory $::memories {
    read_lef [platform_lef $memory]
  }
  foreach block $::blocks {
    read_lef [block_view $block lef]
  }
}

# Cell Liberty as the flow's platform folder holds it, the copy that
# sign-off times with. The kit's own is a later revision (0.1.4), whose pin
# capacitance ranges top 0.1.3's values by 5 to 10%, so a flow timed on it
# read 0.12 to 0.24 ns below sign-off at 6.4 ns.
proc platform_liberty {name} {
  file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib $name.lib
}

# Liberty files of one corner: cells, SRAMs and hardened blocks. The SRAMs'
# come from the kit, because the platform's copies give the read data pins
# a capacitance limit of "6.4e-14", which the timer takes in picofarads and
# repair then buffers every output. Sign-off reads those copies with the
# limit mended to 0.064, which makes them the kit's files byte for byte.
proc library_files {corner} {
  lassign [corner_suffixes $corner] cell_suffix memory_suffix
  set files [list [platform_liberty sg13g2_stdcell_$cell_suffix]]
  foreach memory $::memories {
    lappend files [kit_file sg13g2_sram lib ${memory}_$memory_suffix.lib]
  }
  foreach block $::blocks {
    lappend files [block_view $block lib $corner]
  }
  return $files
}

proc read_libraries {corner} {
  foreach file [library_files $corner] {
    read_liberty $file
  }
}

# Every signal layer gets tracks on the cells' own grid of 0.48 by 0.42 um,
# because tracks at the LEF pitches miss the cell pins and slow the router.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc micron {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# A file that a hardened block's own flow wrote under its build folder
proc block_view_file {block args} {
  file join $::env(FLOW_BUILD) $block {*}$args
}

# WIRE VALUES
# Resistance (ohm/um) and nominal capacitance (fF/um) of each routing layer.
# Resistance is that of the kit's extraction rules for a wire of minimum
# width, capacitance was fitted to the extraction of both routed levels. The
# platform's values give Metal5 half its extracted capacitance and every
# layer three to five times its resistance.
set layer_wires {
  Metal1 {0.69 0.122}
  Metal2 {0.44 0.157}
  Metal3 {0.44 0.207}
  Metal4 {0.44 0.151}
  Metal5 {0.44 0.158}
}

# VIA RESISTANCE
# Ohms a cut, from the kit's technology LEF, the values that sign-off
# extracts with. The platform's setRC.tcl gives a tenth of them, and a
# 1.5 mm net of the top then timed with a third of its resistance.
set via_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}

proc kit_via_resistance {} {
  set file [kit_file sg13g2_stdcell lef sg13g2_tech.lef]
  set in [open $file]
  set layer ""
  set cut 0
  set values {}
  while {[gets $in line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $in
  set resistance {}
  foreach via $::via_layers {
    if {![dict exists $values $via]} {
      error "$file gives no resistance for $via"
    }
    dict set resistance $via [dict get $values $via]
  }
  return $resistance
}
set via_resistance [kit_via_resistance]

# The extraction takes each cut's resistance from the database, where the
# placement stage's platform script has left its own.
proc set_cut_resistance {} {
  dict for {via ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
}

# Wire per um of a placement estimate, which has no layers, so the values
# also carry each level's detours and layer mix. The estimate prices a via
# stack at each pin with the via values above. Signal resistance is fitted
# to sign-off's extraction of the nets of 200 um and more, where the wire
# counts in a path's delay. Long clock nets come out at about 0.6 of their
# extracted resistance whatever the clock value, so it stays as fitted with
# the platform's vias. The top's long nets run on Metal5 and around the
# SRAMs, and cost more capacitance per um than the tile's.
set estimate_wires {
  dds_tile {signal {1.23 0.168} clock {0.83 0.131}}
  bicske_dds {signal {1.30 0.186} clock {0.79 0.150}}
}

# Estimates of every scene at its corner, with the same capacitance spread
# as the extracted wires. A share below 1 scales the layers' capacitance.
proc set_extracted_rc {{layer_share 1.0}} {
  set wires [dict get $::estimate_wires $::design]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set spread [dict get $::capacitance_spread [lindex [split $name _] end]]
    dict for {layer values} $::layer_wires {
      lassign $values resistance capacitance
      set_layer_rc -corner $name -layer $layer -resistance [expr {$resistance * 1e-3}] \
        -capacitance [expr {$capacitance * 1e-3 * $spread * $layer_share}]
    }
    dict for {via resistance} $::via_resistance {
      set_layer_rc -corner $name -via $via -resistance [expr {$resistance * 1e-3}]
    }
    foreach kind {signal clock} {
      lassign [dict get $wires $kind] resistance capacitance
      set_wire_rc -corner $name -$kind -resistance [expr {$resistance * 1e-3}] \
        -capacitance [expr {$capacitance * 1e-3 * $spread}]
    }
  }
}
