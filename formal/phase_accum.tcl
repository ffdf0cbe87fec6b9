# SOURCES
# The accumulator of the tree against release 1.6's, renamed
# phase_accum_reference. The frontend elaborates the slope's clock gate with
# the proof model of its cell, and the proof takes it as a black box.
yosys read_slang --ignore-assertions --top phase_accum --top phase_accum_reference \
    --blackboxed-module clock_gate {*}$::env(FORMAL_CLOCK_GATE) $::env(FORMAL_DESIGN) $::env(FORMAL_REFERENCE)
yosys select -assert-mod-count 2 phase_accum phase_accum_reference
foreach name {phase phase_plus_frequency frequency slope slope_enable} {
    yosys select -assert-count 2 w:$name
}

# MODEL
# The gate's enable is compared. The gate itself has no model here and
# clocks only the slope register, whose next value is compared.
yosys proc
yosys async2sync
yosys setattr -set keep 1 w:slope_enable
yosys delete t:clock_gate
yosys opt_clean

# PROOF
# Signals of the same name are paired: ports, the four registers, the slope
# gate's enable and the next values. With the registers and inputs equal,
# each register's next value and the enable must be equal, which leaves a
# proof of the combinational logic alone. The gated clock lost its driver
# with the gate and is left unpaired.
set unpaired [file join $::env(FORMAL_OUT) unpaired.txt]
set file [open $unpaired w]
puts $file slope_clk
close $file
yosys equiv_make -blacklist $unpaired phase_accum_reference phase_accum equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 1
yosys equiv_induct -seq 1
yosys equiv_status -assert
