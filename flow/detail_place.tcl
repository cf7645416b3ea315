source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
load_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# REPAIR
# The chains add loads, and the wires from the regions to the macros'
# wrappers need drive. Pin swapping rebuilds cones of logic, and with it the
# equivalence proof of the placed netlist ran past ten minutes, so timing
# repair leaves the pins unswapped.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap

# Timing repair remaps logic onto weak cells that can be left driving the
# long wires, so the design rules are repaired once more and timing after.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
settle_into_regions

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
check_wrapper_strips
global_connect
check_supplies 1

# TIMING
estimate_parasitics -placement
report_worst_paths 6_detail_place

save_stage 6_detail_place
write_verilog $build_dir/6_detail_place.v
