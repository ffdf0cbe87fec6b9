# SOURCES
set rtl $::env(BIST_RTL)
set proofs $::env(BIST_PROOFS)
set wrapper [expr {$::env(BIST_READ_CYCLES) == 1 ? "$rtl/top/sram_wrapper.sv" : "$rtl/derivative/sram_wrapper_512.sv"}]
yosys read_slang --top bist_enable -G ADDRESS_BITS=$::env(BIST_ADDRESS_BITS) -G READ_CYCLES=$::env(BIST_READ_CYCLES) \
    -G WORDS=$::env(BIST_WORDS) -G INVARIANTS=$::env(BIST_INVARIANTS) \
    $proofs/clock_gate_cell.sv $rtl/common/clock_gate.sv $rtl/common/sync_cell.sv $rtl/top/ramp_player.sv \
    $rtl/top/core_regs.sv $rtl/top/mbist.sv $rtl/top/mbist_lane.sv $wrapper $proofs/sram_pins.sv $proofs/bist_enable.sv
yosys hierarchy -top bist_enable

# MODEL
# Each clock gate becomes the enable of the registers behind it, with
# scan_en low. The units' own assertions are left out.
yosys proc
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys delete t:\$check c:u_player.* c:u_core_regs.* c:u_mbist.* c:g_sram.* %u %u %u %i
set checks {idle_around_enable start_apart held_drops_starts}
if {$::env(BIST_INVARIANTS)} {
    lappend checks phase_known enable_in_phase gap_in_run register_file_sram_state no_start_waiting no_ramp_running \
        no_player_read no_window_access
}
foreach check $checks {
    yosys select -assert-count 1 t:\$check c:*$check %i
}
