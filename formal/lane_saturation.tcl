# SOURCES
# The tile of the tree with both lanes. The other units are black boxes, so
# the lanes' phase and amplitude are free in every cycle, which covers every
# input of the tile and of the top.
set boxes {}
foreach unit {chain_stage update_ctrl realign phase_accum amplitude_ramp} {
    lappend boxes --blackboxed-module $unit
}
yosys read_slang --ignore-assertions --top dds_tile {*}$boxes -v $::env(FORMAL_LIBRARY) {*}$::env(FORMAL_SOURCES)
yosys hierarchy -top dds_tile
yosys select -assert-count 5 t:chain_stage t:update_ctrl t:realign t:phase_accum t:amplitude_ramp

# MODEL
yosys proc
yosys memory_map
yosys cutpoint -blackbox
yosys async2sync
yosys opt_clean

# PROOF
# Bit 15 of the rounded magnitude is the only way into either clip. The
# lanes have no reset, and the rounded magnitude is six stages from the
# phase, so the first six cycles from any start are not judged.
yosys sat -tempinduct -seq 6 -maxsteps 8 -verify \
    -prove u_lane0.rounded\[15\] 1'b0 -prove u_lane1.rounded\[15\] 1'b0
