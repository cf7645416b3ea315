`verilator_config
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
