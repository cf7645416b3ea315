source [file join [file dirname [info script]] backend.tcl]

load_corners 9_detail_route

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1 spacing
# (M1.b) beside routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 10_finish
write_verilog -remove_cells $fill_cells $build_dir/10_finish.v
