# SOURCES
set rtl $::env(MUTANT_RTL)
set proofs $::env(MUTANT_PROOFS)
yosys read_slang --top player_reads $proofs/clock_gate_cell.sv $rtl/common/clock_gate.sv $rtl/top/ramp_player.sv \
    $proofs/rules.sv $proofs/player_reads.sv
yosys hierarchy -top player_reads

# MODEL
# Each clock gate becomes the enable of the registers behind it, with
# scan_en low. The players' own assertions are left out.
yosys proc
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys delete t:\$check c:g_player*.u_player.* %i
yosys select -assert-count 4 t:\$check c:*reads_apart* %i
