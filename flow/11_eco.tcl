source [file join [file dirname [info script]] backend.tcl]

set eco_from 10_finish
set eco_to   11_eco

load_corners $eco_from
set_mode func
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# The repairs work on the routed wires, extracted as sign-off extracts them.
# The parasitics go in ahead of the constraints, so that the port budgets
# count from the extracted arrivals, as at sign-off.
set spefs [extract_for_timing ${eco_from}_for_$eco_to]
read_corner_spefs $spefs
load_tree_constraints
report_stage ${eco_to}_before
add_shift_mode $spefs

# ROUNDS
# Rerouting the touched nets can lengthen a detour round the macros, which
# left one net of the second revision at 333 fF against 300 after a single
# round. Rounds go on while the extraction shows a miss, three at most.
proc eco_misses {} {
  set_mode func
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  foreach scene {slow fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} { incr misses }
  }
  return $misses
}

set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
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
  # Slew and load only: the length rule of the placement stages split 1,492
  # routed nets into chains of up to 40 buffers on detours.
  repair_design_rules
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin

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

  set spefs [extract_for_timing $eco_to]
  read_corner_spefs $spefs
  foreach corner {slow fast} {
    read_spef -name rc_$corner [dict get $spefs $corner]
  }
  set misses [eco_misses]
  puts "eco round $round: $misses design-rule pins and missed scenes"
  if {$misses == 0} { break }
}

report_stage $eco_to
puts [format "shift mode: setup %.3f ns, hold %.3f ns" \
  [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast]]
