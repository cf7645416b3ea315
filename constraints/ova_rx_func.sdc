# CLOCKS
# A speed grade's constraints set grade_core_period before reading these
set core_period [expr {[info exists grade_core_period] ? $grade_core_period : 9.615}]
set reg_period 40.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in use, not bypassed as in test mode
set_case_analysis 0 [get_ports test_mode]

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
set core_share [expr {0.4 * $core_period}]
set reg_share [expr {0.4 * $reg_period}]

set adc_inputs [get_ports {s_adc_tvalid s_adc_tdata[*] s_adc_tuser[*] s_adc_tlast}]
set_input_delay {*}$core -max 3.4 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

set result_outputs [get_ports {m_res_tvalid m_res_tdata[*] m_res_tuser[*] m_res_tlast}]
set_input_delay {*}$core -max 4.8 [get_ports m_res_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_res_tready]
set_output_delay {*}$core -max 4.8 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

set host_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$reg -max 18.0 $host_inputs
set_input_delay {*}$reg -min 0.0 $host_inputs
set_output_delay {*}$reg -max 18.0 $host_outputs
set_output_delay {*}$reg -min 0.0 $host_outputs

set core_inputs [get_ports {rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_share $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $core_share $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set reg_inputs [get_ports {rst_reg_n scan_in[7]}]
set_input_delay {*}$reg -max $reg_share $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max $reg_share [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]

# CLOCK DOMAIN CROSSINGS
# The clocks are asynchronous, and no path between them goes untimed. Each
# crossing is bounded to one clk_core period, clock latency aside, so that
# every bit of a held word has settled before the handshake that guards it
# has passed two synchronizer stages.

# Request word: stands still from before req rises until ack is seen, and the
# core reads it only after its req synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_reg_port.req_*] -to [get_clocks clk_core]
# Request word: no hold check, because it never changes near a core edge that reads it
set_false_path -hold -from [get_cells u_reg_port.req_*] -to [get_clocks clk_core]

# Answer word: stands still while ack is high, and the register side reads it
# only after its ack synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cfg_bridge.ans_err* u_cfg_bridge.ans_rdata*}] -to [get_clocks clk_reg]
# Answer word: no hold check, because it never changes near a register-side edge that reads it
set_false_path -hold -from [get_cells {u_cfg_bridge.ans_err* u_cfg_bridge.ans_rdata*}] -to [get_clocks clk_reg]

# req into its first synchronizer stage in clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_reg_port.bridge_req*] -to [get_cells u_req_sync.stage1*]
# req synchronizer: the first stage may go metastable, a hold check means nothing there
set_false_path -hold -from [get_cells u_reg_port.bridge_req*] -to [get_cells u_req_sync.stage1*]

# ack into its first synchronizer stage in clk_reg
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_cfg_bridge.bridge_ack*] -to [get_cells u_ack_sync.stage1*]
# ack synchronizer: the first stage may go metastable, a hold check means nothing there
set_false_path -hold -from [get_cells u_cfg_bridge.bridge_ack*] -to [get_cells u_ack_sync.stage1*]

# The reset ports arrive within their own port budgets, which count in these
# paths too, so each reset bound adds one clk_core period to that budget.
set core_reset_bound [expr {$core_share + $core_period}]
set reg_reset_bound [expr {$reg_share + $core_period}]

# Core reset into the cleared first stage of core_down in clk_reg
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_core_down_sync.stage1*]
# core_down: the first stage is sampled by a second, plain stage, so no removal check
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells u_core_down_sync.stage1*]

# Register-side reset into the cleared first stage of reg_down in clk_core
set_max_delay $reg_reset_bound -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_cells u_reg_down_sync.stage1*]
# reg_down: the first stage is sampled by a second, plain stage, so no removal check
set_false_path -hold -from [get_ports rst_reg_n] -to [get_cells u_reg_down_sync.stage1*]
