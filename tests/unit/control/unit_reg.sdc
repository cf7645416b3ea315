# CLOCK
create_clock -name clk_reg -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# PORTS
set_input_delay 18.0 -clock clk_reg [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay 18.0 -clock clk_reg [get_ports {reg_rdata* reg_ack}]
set_input_delay 1.0 -clock clk_reg [get_ports {core_down ack_sync}]
set_output_delay 1.0 -clock clk_reg [get_ports {bridge_req req_forced req_we req_addr* req_wdata*}]
set_false_path -from [get_ports rst_n]

# The answer word comes from the core side's holding register, which holds
# still while the synchronized ack is high.
set_false_path -from [get_ports {ans_err ans_rdata*}]
