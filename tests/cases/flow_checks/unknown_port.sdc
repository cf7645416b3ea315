# The ADC stream has no ready, so this names a port that does not exist
set_input_delay -clock clk_core -max 1.0 [get_ports s_adc_tready]
