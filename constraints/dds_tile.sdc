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

# CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# One session of the timing views leaves scan_en free, for its setup and
# hold arcs in the top's shift mode. The top holds it low in its functional
# mode, which turns those arcs off there.
if {![info exists ::scan_enable_arcs] || !$::scan_enable_arcs} {
    # Functional mode holds the scan enable low, as the top drives it
    set_case_analysis 0 [get_ports scan_en]
}
# scan_mode has no load in the tile and is held low, as the top drives it
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# Timing views are written without the port drivers, because the model would
# count the driver of the clock port into every arc.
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

# RESET AND SCAN
set_input_delay {*}$clk_arrival -max 3.0 [get_ports {rst_n scan_in*}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {rst_n scan_in*}]

# STRAPS
# position is static: the top ties each bit to a tie cell beside the pin, so
# it never changes while the clock runs. The budget covers the tie cell and a
# short wire, and keeps the straps' arcs in the views.
set_input_delay {*}$clk_arrival -max 1.0 [get_ports position*]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports position*]
set_output_delay {*}$clk_arrival -max 3.0 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out*]
