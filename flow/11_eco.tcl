source [file join [file dirname [info script]] backend.tcl]

load_corners 10_finish
load_tree_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max
extract_parasitics -ext_model_file $rc_rules
report_stage 11_eco_before

# Cells as they stand, to find the nets that the edits touch
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# The fill goes first so that the repairs find room. Only the nets of new,
# resized or moved cells are routed again, and every other wire stays.
remove_fillers
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
place_ties_at_pins
settle_into_regions
detailed_placement
check_placement -verbose

set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $build_dir/reports/11_route_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $build_dir/reports/11_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 11_eco
write_verilog -remove_cells $fill_cells $build_dir/11_eco.v

extract_parasitics -ext_model_file $rc_rules
report_stage 11_eco
