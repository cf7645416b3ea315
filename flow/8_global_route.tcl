source [file join [file dirname [info script]] backend.tcl]

load_corners 7_cts
set_mode func
load_tree_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# NOTCH
# Layers that a revision names in notch_flush_layers are obstructed from the
# notch's own edges for the router, inside the floorplan's setback, which
# only the ADC pins' layer needs. Placement and the tree do not see them.
if {[info exists notch_flush_layers]} {
  foreach layer $notch_flush_layers {
    odb::dbObstruction_create [block] [[[block] getTech] findLayer $layer] \
      [um $notch_x0] [um $notch_y0] [um $die_x1] [um $die_y1]
  }
}

# CAPACITY
# Metal2 carries most pin access, so it keeps the largest reserve. The cuts
# of 0.65, 0.5 and 0.15 that speed up detailed routing on emptier blocks
# overflowed 87,000 tracks here, and these lower ones leave the same share
# of the die short, so they only weigh the layers against each other.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4-Metal5 0.10

# GLOBAL ROUTE
# Overflow stops the stage, because it only grows in detailed routing.
# A trial run can set GLOBAL_ROUTE_ARGS to -allow_congestion to go on.
global_route -congestion_report_file $build_dir/reports/8_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
report_stage 8_global_route_before_repair

# TIMING REPAIR
# The routes now show the detours round the macros, so the design rules
# are repaired on them. The length rule of the
# placement stages stays out: on routed lengths it put 5,350 buffers in
# 3,429 nets, on straight lines that the macros then forced round, and
# took setup from +0.75 to -10.6 ns.
global_route -start_incremental
repair_design_rules -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
place_ties_at_pins
settle_into_regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/8_congestion_incremental.rpt

# ANTENNAS
# Diodes go in now, while the rows still have room. The detailed router
# mends the rest by moving wires up a layer.
repair_antennas $antenna_cell -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build_dir/reports/8_antennas.rpt

# TIMING
estimate_parasitics -global_routing
report_stage 8_global_route

save_stage 8_global_route
write_guides $build_dir/8_global_route.guide
