# SOURCES
# The mutant register file is a renamed and edited copy of core_regs.
set rtl $::env(MUTANT_RTL)
set proofs $::env(MUTANT_PROOFS)
yosys read_slang --top register_file_miter -G QUIET_CYCLES=$::env(MUTANT_QUIET_CYCLES) \
    -G REGISTER_CHECKS=$::env(MUTANT_REGISTER_CHECKS) -G BUSY_COMPARED=$::env(MUTANT_BUSY_COMPARED) \
    -G ADDRESS_BITS=$::env(MUTANT_ADDRESS_BITS) -G READ_CYCLES=$::env(MUTANT_READ_CYCLES) -G BUSY_RULE=$::env(MUTANT_BUSY_RULE) \
    $proofs/clock_gate_cell.sv $rtl/common/clock_gate.sv $rtl/common/sync_cell.sv $rtl/top/core_regs.sv \
    $rtl/top/core_regs_mutant.sv $rtl/top/sram_wrapper.sv $rtl/derivative/sram_wrapper_512.sv $proofs/sram_pins.sv \
    $proofs/rules.sv $proofs/register_file_miter.sv
yosys hierarchy -top register_file_miter

# MODEL
# Each clock gate becomes the enable of the registers behind it, with
# scan_en low. The register files' own assertions are left out.
yosys proc
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys delete t:\$check c:original.* c:mutant.* %u %i
yosys select -assert-count [expr {$::env(MUTANT_BUSY_COMPARED) ? 15 : 14}] t:\$check c:output_* %i
yosys select -assert-count 20 t:\$check c:g_sram*.sram_* %i
