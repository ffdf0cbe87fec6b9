# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# scan_mode has no load in the tile and is held high, as the top drives it
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
    source [file join [file dirname [info script]] dds_tile.ports.sdc]
}

# BOUNDARY BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

set_input_delay {*}$clk_arrival -max 3.0 [get_ports chain_in*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports chain_in*]
set_output_delay {*}$clk_arrival -max 3.0 [get_ports chain_out*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports chain_out*]
set_output_delay {*}$clk_arrival -max 3.5 [get_ports {dac_data* status*}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {dac_data* status*}]

# RESET, STRAPS AND SCAN
set_input_delay {*}$clk_arrival -max 3.0 [get_ports {rst_n position* scan_in*}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {rst_n position* scan_in*}]
set_output_delay {*}$clk_arrival -max 3.0 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out*]

# SCAN ENABLE
# The tester changes scan_en at the falling clock edge, 20 ns after the
# rising one, so setup into the next rising edge has the other half period.
# Hold is checked as if scan_en changed at the rising edge itself, because
# the port limits of the shift mode allow no later minimum. Each scan flop's
# SCE and each clock gate's test enable is timed against its own clock pin
# by the cell's setup and hold arcs. The gate's latch closes at the rising
# edge, so those arcs are its whole gating check.
set_input_delay {*}$clk_arrival -max 20.0 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports scan_en]
