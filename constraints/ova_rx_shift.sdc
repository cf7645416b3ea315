# CLOCKS
set shift_period 50.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan chains shift, and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# Reset ports reach the flip-flops straight, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
# Budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set share [expr {0.4 * $shift_period}]

set core_inputs [get_ports {s_adc_tvalid s_adc_tdata[*] s_adc_tuser[*] s_adc_tlast m_res_tready rst_core_n scan_en test_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_res_tvalid m_res_tdata[*] m_res_tuser[*] m_res_tlast
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $share $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $share $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] rst_reg_n scan_in[7]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack scan_out[7]}]
set_input_delay {*}$reg -max $share $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max $share $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs
