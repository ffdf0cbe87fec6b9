# SOURCES
# The mutant register file is a renamed and edited copy of core_regs.
set rtl $::env(MUTANT_RTL)
set proofs $::env(MUTANT_PROOFS)
set edges_min $::env(MUTANT_CLK_EDGES_MIN)
set edges_max $::env(MUTANT_CLK_EDGES_MAX)
yosys read_slang --top crossing_miter -G CLK_EDGES_MIN=$edges_min -G CLK_EDGES_MAX=$edges_max \
    -G ADDRESS_BITS=$::env(MUTANT_ADDRESS_BITS) -G READ_CYCLES=$::env(MUTANT_READ_CYCLES) \
    -G HOST_WAIT_RULE=$::env(MUTANT_HOST_WAIT_RULE) \
    $proofs/clock_gate_cell.sv $proofs/mux_cell.sv $rtl/common/clock_gate.sv $rtl/common/sync_cell.sv $rtl/common/reset_sync.sv \
    $rtl/top/apb_regs.sv $rtl/top/core_regs.sv $rtl/top/core_regs_mutant.sv $rtl/top/sram_wrapper.sv \
    $rtl/derivative/sram_wrapper_512.sv $proofs/sram_pins.sv $proofs/rules.sv $proofs/crossing_miter.sv
yosys hierarchy -top crossing_miter
yosys proc
yosys opt_clean

# MODEL
# As in the crossing proof: the monitors run on the proof's own time step,
# each clock gate becomes the enable of the registers behind it, and then
# both clocks are modelled on that step. The units' own assertions are left
# out. Unrelated clocks take two registers fewer.
set step_registers [expr {($edges_min == 0 && $edges_max == 0) ? 7 : 9}]
yosys select -set steps w:formal_step %co1 t:\$dff %i
yosys select -assert-count $step_registers @steps
yosys formalff -clk2ff @steps
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys delete t:\$check c:original_* c:mutant_* %u %i
yosys select -assert-count 7 t:\$check c:output_* %i
