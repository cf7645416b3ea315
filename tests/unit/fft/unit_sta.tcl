read_liberty $env(SLOW_LIB)
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)
report_checks -path_delay max -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
