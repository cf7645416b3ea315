`verilator_config
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
lint_off -rule UNUSEDSIGNAL -file "*ova_rx.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*adc_input.sv" -match "*'s_adc_tdata'*"
// Wrappers built with BIT_MASK 0 tie the macro's mask high
lint_off -rule UNUSEDSIGNAL -file "*/sram_*.sv" -match "*'bm'*"
// The Farrow word-count assertion is held off by the core reset
lint_off -rule SYNCASYNCNET -file "*/ova_rx.sv" -match "*'ova_rx.core_rst_n'*"
