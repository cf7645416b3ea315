source [file join [file dirname [info script]] backend.tcl]

load_corners 8_global_route
load_tree_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# DETAILED ROUTE
# ROUTE_ITERATIONS caps the router's passes for a trial on a crowded
# placement. The router allows 64 at most.
detailed_route -output_drc $build_dir/reports/9_route_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $build_dir/reports/9_antennas.rpt

# The extraction drops the router's patches, so the database is written first.
save_stage 9_detail_route

# TIMING ON EXTRACTED WIRES
read_corner_spefs [extract_for_timing 9_detail_route]
report_stage 9_detail_route
