source [file join [file dirname [info script]] backend.tcl]

# A round reads one stage and writes the next, so a second round can follow
# a sign-off run of the first
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "10_finish"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "11_eco"}]

load_corners $eco_from
load_tree_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# The sign-off extraction's slow corner has 12% more capacitance than the
# flow's rules, which left 303 slew misses after the first ECO. When the
# sign-off command's parasitics are at hand, the repairs work on those.
if {[info exists ::env(SIGNOFF_SPEF_DIR)] && $::env(SIGNOFF_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef
} else {
  extract_parasitics -ext_model_file $rc_rules
}
report_stage ${eco_to}_before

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
# Every switching port gets its own buffer, as the sign-off rules ask
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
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
detailed_route -output_drc $build_dir/reports/${eco_to}_route_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $build_dir/reports/${eco_to}_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage $eco_to
write_verilog -remove_cells $fill_cells $build_dir/$eco_to.v

extract_parasitics -ext_model_file $rc_rules
report_stage $eco_to
