# SOURCES
set rtl $::env(MUTANT_RTL)
set proofs $::env(MUTANT_PROOFS)
set edges_min $::env(MUTANT_CLK_EDGES_MIN)
set edges_max $::env(MUTANT_CLK_EDGES_MAX)
yosys read_slang --top crossing_hold -G QUIET_CYCLES=$::env(MUTANT_QUIET_CYCLES) -G TAKEN_CYCLES=$::env(MUTANT_TAKEN_CYCLES) \
    -G CLK_EDGES_MIN=$edges_min -G CLK_EDGES_MAX=$edges_max -G ADDRESS_BITS=$::env(MUTANT_ADDRESS_BITS) \
    -G READ_CYCLES=$::env(MUTANT_READ_CYCLES) -G BUSY_RULE=$::env(MUTANT_BUSY_RULE) \
    $proofs/clock_gate_cell.sv $proofs/mux_cell.sv $rtl/common/clock_gate.sv $rtl/common/sync_cell.sv $rtl/common/reset_sync.sv \
    $rtl/top/apb_regs.sv $rtl/top/core_regs.sv $rtl/top/sram_wrapper.sv $rtl/derivative/sram_wrapper_512.sv \
    $proofs/sram_pins.sv $proofs/rules.sv $proofs/crossing_hold.sv
yosys hierarchy -top crossing_hold
yosys proc
yosys opt_clean

# MODEL
# The monitors of clocks and resets run on the proof's own time step. Each
# clock gate becomes the enable of the registers behind it, with scan_en
# low, before both clocks are modelled on that step. The units' own
# assertions are left out. Unrelated clocks need no counter of the
# ratio, so two of the monitor's registers go.
set step_registers [expr {($edges_min == 0 && $edges_max == 0) ? 9 : 11}]
yosys select -set steps w:formal_step %co1 t:\$dff %i
yosys select -assert-count $step_registers @steps
yosys formalff -clk2ff @steps
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys delete t:\$check c:u_apb_regs.* c:u_core_regs.* %u %i
yosys select -assert-count 1 t:\$check c:held_kept_at_core %i
yosys select -assert-count 1 t:\$check c:answer_after_take_up %i
yosys select -assert-count $::env(MUTANT_BUSY_RULE) t:\$check c:*held_kept_while_busy %i
