# CORE PERIOD
# The shift clocks stay at 40 ns. The core period of the functional mode
# sets the link budgets, as there. The crossings are bounded by the shift
# period, the clock that times both sides in this mode.
if {[info exists ::core_period]} {
    set core_period $::core_period
} else {
    set core_period 6.4
}

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift mode bypasses both reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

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
# The 40 ns shift clocks leave the 512-word SRAM's read (6.73 ns at most at
# the slow corner) over 33 ns, so the functional mode's two-cycle exception
# is not needed here and is not repeated.

# CLK: SRAM SELF-TEST ENABLE
# scan_mode holds every SRAM's A_BIST_EN at 0 in this mode, so the bound
# that the functional mode sets on it has no path to time here.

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

# CLK AND PCLK: SCAN ENABLE
# scan_en reaches the scan flops and clock gates of both clocks, and the
# tiles' through their scan_en pins. The tester changes it at the falling
# clock edge, 20 ns after the rising one, so setup into the next rising edge
# has the other half period. Hold is checked as if scan_en changed at the
# rising edge itself, because the port limits of the shift mode allow no
# later minimum. Each scan flop's SCE and each clock gate's test enable is
# timed against its own clock pin by the cell's setup and hold arcs. The
# gate's latch closes at the rising edge, so those arcs are its whole gating
# check.
set_input_delay {*}$clk_arrival -max 20.0 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports scan_en]
set_input_delay {*}$pclk_arrival -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_arrival -min 0.0 -add_delay [get_ports scan_en]

# RESETS
# With the synchronizers bypassed the tester drives every reset pin of a
# domain from the port, in step with that domain's clock, so both resets are
# timed as inputs of their clocks. As asynchronous inputs their bound would
# leave out the clock latency inside the tiles, which the tiles' views cannot
# separate from their recovery arcs.
set_input_delay {*}$clk_arrival -max 3.0 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival -max 3.0 [get_ports presetn]
set_input_delay {*}$pclk_arrival -min 0.0 [get_ports presetn]

# CROSSINGS
set crossing_bound 40.0
source [file join [file dirname [info script]] bicske_dds.crossings.sdc]
