source [file join [file dirname [info script]] eco1.tcl]

load_corners 13_eco1_route

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 14_eco1_finish
write_verilog -remove_cells $fill_cells $build_dir/14_eco1_finish.v

# The flow's timing reports read the last stage's extraction
extract_for_timing 14_eco1_finish
