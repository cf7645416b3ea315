create_clock -name clk_core -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MEMORY AND CONTROL PORTS
# Read data comes straight from the wrapper output registers, and requests
# pass the ownership multiplexers before the wrapper input registers.
set_input_delay 1.0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 2.0 -clock clk_core [all_outputs]
set_false_path -from [get_ports rst_n]
