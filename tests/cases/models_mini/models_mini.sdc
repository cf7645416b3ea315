# CLOCKS
create_clock -name clk_a -period 9.615 [get_ports clk_a]
create_clock -name clk_b -period 40.0 [get_ports clk_b]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_a clk_b}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_a clk_b}]

# MODE
set_case_analysis 0 [get_ports mode]

# LOADS
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
set_input_delay -clock clk_a -max 3.4 [get_ports {d_in[*] rst_n}]
set_input_delay -clock clk_a -min 0.0 [get_ports {d_in[*] rst_n}]
set_output_delay -clock clk_a -max 3.0 [get_ports {q_out[*]}]
set_output_delay -clock clk_a -min 0.0 [get_ports {q_out[*]}]
set_output_delay -clock clk_b -max 16.0 [get_ports ack]
set_output_delay -clock clk_b -min 0.0 [get_ports ack]

# RESET CROSSING
set_max_delay 13.5 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_down.*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_down.*]

# DATA CROSSING
# No data path reaches clk_b, which keeps one exception that names no port
set_false_path -hold -from [get_cells u_data.*] -to [get_clocks clk_b]
