# SOURCES
set rtl $::env(TWO_CYCLE_RTL)
set proofs $::env(TWO_CYCLE_PROOFS)
yosys read_slang --top two_cycle_read -G LINK_SPACING=$::env(TWO_CYCLE_LINK_SPACING) -G WORDS=$::env(TWO_CYCLE_WORDS) \
    $proofs/clock_gate_cell.sv $rtl/common/clock_gate.sv $rtl/common/sync_cell.sv $rtl/top/ramp_player.sv \
    $rtl/top/core_regs.sv $rtl/top/mbist.sv $rtl/top/mbist_lane.sv $rtl/derivative/sram_wrapper_512.sv \
    $proofs/sram_pins.sv $proofs/two_cycle_read.sv
yosys hierarchy -top two_cycle_read

# MODEL
# Each clock gate becomes the enable of the registers behind it, with
# scan_en low. The units' own assertions are left out.
yosys proc
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys delete t:\$check c:u_player.* c:u_core_regs.* c:u_sram.* c:u_mbist.* %u %u %u %i
set checks {gap_free load_only_after_read load_after_read register_held player_return_after_read player_word
    register_file_capture_after_read register_file_word bist_read_compared bist_compare_after_read bist_compare_address
    bist_word
    host_wait_bounded sram_state sram_selected gap_in_wait self_test_phase self_test_enable self_test_drained
    self_test_alone}
if {$::env(TWO_CYCLE_LINK_SPACING)} { lappend checks run_read_in_time }
foreach check $checks {
    yosys select -assert-count 1 t:\$check c:$check %i
}
