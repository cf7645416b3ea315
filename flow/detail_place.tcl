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
# Every switching port gets a buffer of its own, as the sign-off rules ask.
# The command passes over a port that an earlier repair buffered, and timing
# repair later removed that buffer (m_res_tready), so each port's buffer is
# checked, added where missing and kept from later repair.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_reg}} { continue }
  set terms [$net getITerms]
  if {[llength $terms] == 0} { continue }
  set master [[[lindex $terms 0] getInst] getMaster]
  if {[llength $terms] != 1 || ![regexp {^sg13g2_buf_} [$master getName]]} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -buffer_name port_buffer -net_name port_net
    puts "port [$bterm getName]: buffer added"
  }
  [[lindex [[$bterm getNet] getITerms] 0] getInst] setDoNotTouch 1
  incr port_buffers
}
puts "port buffers: $port_buffers kept from timing repair"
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
