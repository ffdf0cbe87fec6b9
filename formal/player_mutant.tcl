# SOURCES
# Both players are read from the same file. The mutant is an edit of the
# instance named mutant.
set rtl $::env(MUTANT_RTL)
set proofs $::env(MUTANT_PROOFS)
yosys read_slang --top player_miter -G CHANNEL=$::env(MUTANT_CHANNEL) -G REGISTER_CHECKS=$::env(MUTANT_REGISTER_CHECKS) \
    -G ADDRESS_BITS=$::env(MUTANT_ADDRESS_BITS) -G READ_CYCLES=$::env(MUTANT_READ_CYCLES) \
    $proofs/clock_gate_cell.sv $rtl/common/clock_gate.sv $rtl/top/ramp_player.sv $proofs/player_miter.sv
yosys hierarchy -top player_miter
yosys proc

# MUTANT
# A register that loses its reset keeps its clock and data, and its reset
# input is tied inactive. A rewired register takes its data from another
# signal of the same player.
yosys cd player_miter
foreach register $::env(MUTANT_LOST_RESETS) {
    yosys select -assert-count 1 t:\$aldff c:\$driver\$mutant.$register %i
    yosys connect -port \$driver\$mutant.$register ALOAD 1'1
}
foreach pair $::env(MUTANT_REWIRED) {
    lassign [split $pair :] register source
    yosys select -assert-count 1 t:\$aldff c:\$driver\$mutant.$register %i
    yosys connect -port \$driver\$mutant.$register D mutant.$source
}
yosys cd

# MODEL
# Each clock gate becomes the enable of the registers behind it, with
# scan_en low. The players' own assertions are left out.
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys delete t:\$check c:original.* c:mutant.* %u %i
yosys select -assert-count 6 t:\$check c:output_* %i
