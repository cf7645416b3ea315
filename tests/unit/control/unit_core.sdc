# CLOCK
create_clock -name clk_core -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# PORTS
# Neighbouring units drive and take these from their own registers.
set_input_delay 1.0 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.0 -clock clk_core [all_outputs]
set_false_path -from [get_ports rst_n]

# The request word comes from the register side's holding register, which
# holds still for the whole handshake.
set_false_path -from [get_ports {req_forced req_we req_addr* req_wdata*}]
