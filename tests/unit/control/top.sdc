# CLOCKS
create_clock -name clk_core -period 9.615 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_groups -asynchronous -group [get_clocks clk_core] -group [get_clocks clk_reg]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# ADC AND RESULT STREAMS
set_input_delay 3.4 -clock clk_core [get_ports s_adc_*]
set_input_delay 4.8 -clock clk_core [get_ports m_res_tready]
set_output_delay 4.8 -clock clk_core [get_ports {m_res_tvalid m_res_tdata* m_res_tuser* m_res_tlast}]

# REGISTER PORT
set_input_delay 18.0 -clock clk_reg [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay 18.0 -clock clk_reg [get_ports {reg_rdata* reg_ack}]

# RESETS AND TEST
set_false_path -from [get_ports {rst_core_n rst_reg_n test_mode scan_en scan_in*}]
set_false_path -to [get_ports scan_out*]
