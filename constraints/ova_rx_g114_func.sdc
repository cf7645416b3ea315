# CLOCKS
# The speed grade runs clk_core at 8.741 ns and is otherwise constrained as
# the base
set grade_core_period 8.741
source [file join [file dirname [info script]] ova_rx_func.sdc]
