# Swap every flop for its scan twin. Until the chains are stitched, the scan
# input is joined to D, so the flop keeps its function in either mode and
# the scan input is timed like D.
proc replace_scan_flops {twins scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net $scan_enable for the scan enable"
  }
  set replaced 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
      continue
    }
    set master [$db findMaster [dict get $twins $old_master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    set data [[$twin findITerm D] getNet]
    if {$data ne "NULL"} {
      [$twin findITerm SCD] connect $data
    }
    incr replaced
  }
  puts "Replaced $replaced flops by their scan twins"
  set plain [plain_flops]
  if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
  }
}

# Flops without a scan input, clock gates aside
proc plain_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins [lmap mterm [$master getMTerms] { $mterm getName }]
    if {"CLK" in $pins && "SCE" ni $pins && "GCLK" ni $pins} {
      lappend found [$inst getName]
    }
  }
  return $found
}
