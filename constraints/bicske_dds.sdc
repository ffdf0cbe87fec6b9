# CORE PERIOD
# The layout is built at the 156.25 MHz grade's 6.4 ns. Sign-off and the
# checks judge it at either grade by setting ::core_period (6.4 or 7.5)
# before reading the constraints.
if {[info exists ::core_period]} {
    set core_period $::core_period
} else {
    set core_period 6.4
}
set core_uncertainty [format %.3f [expr {0.03 * $core_period}]]

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps both reset synchronizers working
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
source [file join [file dirname [info script]] bicske_dds.ports.sdc]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# CLK: LINK
# The link budgets are 65% of the core period, rounded up to 10 ps.
set link_budget [format %.2f [expr {ceil(65.0 * $core_period - 1e-6) / 100.0}]]
set_input_delay {*}$clk_arrival -max $link_budget [get_ports {link_valid link_data*}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {link_valid link_data*}]
set_output_delay {*}$clk_arrival -max $link_budget [get_ports link_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports link_ready]

# CLK: DAC
set_output_delay {*}$clk_arrival -max 3.4 [get_ports dac_data*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports dac_data*]

# CLK: SRAM READ DATA
# The 512-word SRAM of bicske_dds_512 takes 6.31 to 6.73 ns from A_CLK to
# A_DOUT at the slow corner, more than the 6.4 ns period, so its read takes
# two cycles. The read data register loads only at the second edge after the
# read, and no access of any kind reaches the SRAM in the cycle between, as
# make formal-two-cycle-read proves for every source of access and across
# resets. Setup is therefore checked at the second edge. Hold stays at the
# usual edge, because the SRAM may take the next access at the edge at which
# the register loads. The base top's 256-word SRAM reads in one cycle, and
# the query finds no cell there.
set two_cycle_memories [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
if {[llength $two_cycle_memories]} {
  set read_data_pins [get_pins -of_objects $two_cycle_memories -filter "direction == output"]
  # Two-cycle read of the 512-word SRAM, proved by make formal-two-cycle-read
  set_multicycle_path 2 -setup -from $two_cycle_memories -through $read_data_pins
  # Hold at the usual edge, where the SRAM may take the next access
  set_multicycle_path 1 -hold -from $two_cycle_memories -through $read_data_pins
}

# CLK: SRAM SELF-TEST ENABLE
# The SRAMs' A_BIST_EN pin selects the port group and has no timing arc, so
# its path from the self-test's enable register would go untimed. The
# register changes only with every SRAM idle in the cycle before and the
# cycle after the change (make formal-bist-enable), so bounding the path to
# one core period settles the pin a whole cycle before any access. Both
# ends sit on clk's tree, whose latency cancels. The BIST port group itself
# is timed by A_BIST_CLK, which is clk's net. The timer warns that the
# pin is no valid endpoint and then times it as an internal path endpoint.
set bist_enable_pins [get_pins -quiet u_sram*.u_memory/A_BIST_EN]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_mbist.bist_enable*] -to $bist_enable_pins

# CLK: SCAN
set_input_delay {*}$clk_arrival -max 3.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$clk_arrival -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# PCLK: APB
set_input_delay {*}$pclk_arrival -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_arrival -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$pclk_arrival -max 8.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_arrival -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# PCLK: SCAN
set_input_delay {*}$pclk_arrival -max 3.0 [get_ports {scan_in[4]}]
set_input_delay {*}$pclk_arrival -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$pclk_arrival -max 3.0 [get_ports {scan_out[4]}]
set_output_delay {*}$pclk_arrival -min 0.0 [get_ports {scan_out[4]}]

# RESET INPUTS
# rst_n and presetn are asynchronous and reach only the first stage of their
# synchronizers. The bound keeps that wiring within one core clock period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A zero arrival on each reset's own clock gives the bound a start point, so
# the timer reports the reset paths instead of leaving them unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Hold against a clock means nothing for an asynchronous input
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
set crossing_bound $core_period
source [file join [file dirname [info script]] bicske_dds.crossings.sdc]
