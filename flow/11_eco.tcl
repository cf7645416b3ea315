source [file join [file dirname [info script]] backend.tcl]

# A round reads one stage and writes the next, so a second round can follow
# a sign-off run of the first
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "10_finish"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "11_eco"}]

load_corners $eco_from
set_mode func
load_tree_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# The repairs work on the routed wires: the flow's own extraction, or the
# sign-off command's parasitics of the stage before when they are at hand.
# The first ECO read its extraction without handing it to the timer, so it
# repaired wire-less nets and left 303 slew misses for sign-off to find.
if {[info exists ::env(SIGNOFF_SPEF_DIR)] && $::env(SIGNOFF_SPEF_DIR) ne ""} {
  set spef $::env(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef
} else {
  set spef [extract_for_timing ${eco_from}_for_$eco_to]
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage ${eco_to}_before
add_shift_mode $spef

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
  repair_design_rules -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin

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

  set spef [extract_for_timing $eco_to]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_spef -name extracted $spef
  set misses [eco_misses]
  puts "eco round $round: $misses design-rule pins and missed scenes"
  if {$misses == 0} { break }
}

report_stage $eco_to
puts [format "shift mode: setup %.3f ns, hold %.3f ns" \
  [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast]]
