`verilator_config
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
lint_off -rule UNUSEDSIGNAL -file "*ova_rx.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*adc_input.sv" -match "*'s_adc_tdata'*"
