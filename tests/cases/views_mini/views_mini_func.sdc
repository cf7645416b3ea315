# constraints as the timer writes them, with the reference register resolved
current_design views_mini
create_clock -name clk_core -period 9.6150 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.3000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_reg -period 40.0000 [get_ports {clk_reg}]
set_propagated_clock [get_clocks {clk_reg}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ram.din_q[0]$_DFF_P_/CLK}] [get_ports {d_in[0]}]
set_input_delay 3.4000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ram.din_q[0]$_DFF_P_/CLK}] [get_ports {d_in[0]}]
set_output_delay 4.8000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ram.din_q[0]$_DFF_P_/CLK}] [get_ports {q_out}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ram.req[0]$_DFFE_PP_}]\
           [get_cells {u_ram.req[1]$_DFFE_PP_}]]\
    -to [get_clocks {clk_core}] 9.6150
set_false_path -hold\
    -from [get_cells {u_ram.req[0]$_DFFE_PP_}]\
    -to [get_clocks {clk_core}]; set_case_analysis 0 [get_ports {rst_core_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {d_in[1]}]
set_load -pin_load 0.0200 [get_ports {q_out}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
