create_clock -name clk_core -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Memory data, ready and start come from registers of other units
set_input_delay 2.0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.01 [all_outputs]
