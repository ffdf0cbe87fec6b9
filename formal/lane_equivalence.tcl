# SOURCES
# The lane of the tree against the reference lane, whose clip conditions are
# replaced by the 0 that the saturation proof shows them to be. Both have the
# tile's table of 256 entries.
set lane {}
foreach file $::env(FORMAL_SOURCES) {
    if {[file tail $file] in {sine_lane.sv sine_table.sv}} {
        lappend lane $file
    }
}
if {[llength $lane] != 2} {
    error "the lane's two files are not among the sources"
}
yosys read_slang --top sine_lane --top sine_lane_reference -G COARSE_ENTRIES=256 {*}$lane $::env(FORMAL_REFERENCE)
yosys select -assert-mod-count 2 sine_lane sine_lane_reference

# MODEL
yosys proc
yosys memory_map
yosys opt_clean

# PROOF
# Signals of the same name are paired, registers included, and each pair is
# proved equal from equal inputs and equal registers. The lane has no
# feedback, so from the eighth cycle after any start both lanes hold the
# same registers and give the same sample.
yosys equiv_make sine_lane_reference sine_lane equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
