# Environment and clock-crossing bounds for func.sdc and shift.sdc (needs core_period)

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cells' derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Crossings
# core_clk and apb_clk are asynchronous. Every crossing ends on a synchronizer or is held
# stable by the request and acknowledge handshake, so one core period bounds it and no hold applies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the same bound, towards the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Resets
# Both resets assert asynchronously. Their paths into registers (the synchronizers and, in
# test mode, every reset directly) get the crossings' bound, and their paths to the gated
# ready and valid outputs keep the port budgets.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] -to [all_registers]
# asserted asynchronously, no hold relation
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}] -to [all_registers]
