`verilator_config
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
lint_off -rule UNUSEDSIGNAL -file "*/adc_input.sv" -match "*s_adc_tdata*"
// The word-count assertion is held off by rst_n
lint_off -rule SYNCASYNCNET -file "*/farrow_resampler.sv" -match "*'rst_n'*"
