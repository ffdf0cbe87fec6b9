# The clock pins of the hardened blocks hang on a branch of their own, an H
# of equal buffers planned before the clock tree, so that every pin sees the
# same cells and the same length of wire. The tree builder then takes the
# branch's root as one more sink. The root buffer is returned.
proc build_block_clock_branch {clock blocks buffers name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
      lappend pins [$inst findITerm $clock]
    }
  }
  if {[llength $pins] < 2} {
    error "[llength $pins] block clock pins of $clock for a branch"
  }
  build_buffer_tree [port_net $clock] $pins 2 $buffers $name 0
}

# Buffers go in front of the branch's root until the blocks' flops, by their
# views' insertion, come on average as late as the top's own registers at a
# scene. A buffer that leaves them further off than before is taken out again.
# All of them stand ahead of the split, so the pins stay matched.
proc delay_block_clock_branch {root clock blocks scene master limit} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set input [$root getFirstInput]
  set offset [block_clock_offset $clock $blocks $scene]
  puts [format "Block clock branch %s: flops %+.3f ns off the top's registers at %s" \
    [$root getName] $offset $scene]
  set base [regsub {_buffer$} [$root getName] {}]
  set added 0
  $root setDoNotTouch 0
  while {$offset < 0 && $added < $limit} {
    # From the second buffer on, the feed is the last buffer's held net,
    # which must be freed to take the new buffer and held again after.
    set feed [$input getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    set label ${base}_delay_$added
    set buffer [odb::dbInst_create $block $buffer_master ${label}_buffer]
    set net [odb::dbNet_create $block $label]
    [$buffer getFirstInput] connect $feed
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set next [block_clock_offset $clock $blocks $scene]
    if {abs($next) >= abs($offset)} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $feed setDoNotTouch $held
      estimate_parasitics -placement
      break
    }
    $feed setDoNotTouch $held
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    set offset $next
    incr added
  }
  $root setDoNotTouch 1
  global_connect
  puts [format "Block clock branch %s: %d delay buffers, flops %+.3f ns off the top's registers" \
    [$root getName] $added $offset]
  return $added
}
