# The including file sets crossing_bound: one core period in the functional
# mode, one shift period in the shift mode, where both clocks run at 40 ns.

# PCLK TO CLK
# The APB request enters the core through a two-flop synchronizer, so only
# the length of its wire is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_core_regs.u_request_sync.first_stage*/D]
# Hold across unrelated clocks means nothing at a synchronizer
set_false_path -hold -to [get_pins u_core_regs.u_request_sync.first_stage*/D]

# Held address, write data and direction are loaded at the APB edge that
# raises the request, only while the core is seen idle, and stay stable
# until the core is idle again. The core reads them two core clocks after
# the request reaches its synchronizer at the earliest, so one period of
# the core clock bounds their wires.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_regs.held_*] -to [get_clocks clk]
# The held values do not change while the core reads them
set_false_path -hold -from [get_cells u_apb_regs.held_*] -to [get_clocks clk]

# CLK TO PCLK
# The acknowledge enters the APB side through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_apb_regs.u_acknowledge_sync.first_stage*/D]
# Hold across unrelated clocks means nothing at a synchronizer
set_false_path -hold -to [get_pins u_apb_regs.u_acknowledge_sync.first_stage*/D]

# The core's busy flag enters the APB side through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_apb_regs.u_busy_sync.first_stage*/D]
# Hold across unrelated clocks means nothing at a synchronizer
set_false_path -hold -to [get_pins u_apb_regs.u_busy_sync.first_stage*/D]

# The synchronized core reset enters the APB side through a two-flop
# synchronizer of its own.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_apb_regs.u_core_reset_sync.first_stage*/D]
# Hold across unrelated clocks means nothing at a synchronizer
set_false_path -hold -to [get_pins u_apb_regs.u_core_reset_sync.first_stage*/D]

# Read data are loaded at the core edge that raises the acknowledge and stay
# until the next request. The APB side takes them two APB clocks after the
# acknowledge reaches its synchronizer at the earliest, so one period of
# the core clock bounds their wires.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_core_regs.read_data*] -to [get_clocks pclk]
# Read data do not change while the APB side takes them
set_false_path -hold -from [get_cells u_core_regs.read_data*] -to [get_clocks pclk]
