source [file join [file dirname [info script]] eco1.tcl]

load_corners 12_eco1_place
set_mode func
load_tree_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set record [start_record]

# ROUTE
route_touched [read_touched] 13_eco1_route

# ANTENNAS
# Rerouted long nets can break the antenna rule again. Diodes go into free
# sites beside the start cells, and only their nets are routed again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build_dir/reports/13_eco1_antennas_$round.rpt]
  puts "eco antennas, round $round: $violations nets"
  if {$violations == 0} { break }
  set before [lmap inst [[block] getInsts] {$inst getName}]
  repair_antennas $antenna_cell -ratio_margin 10
  set diodes {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact -sorted $before [$inst getName]] < 0} { lappend diodes $inst }
  }
  legalize_new_cells
  add_touched [nets_of $diodes]
  route_touched [nets_of $diodes] 13_eco1_route_antenna_$round
}

# TIMING ON EXTRACTED WIRES
save_stage 13_eco1_route
set spefs [extract_for_timing 13_eco1_route]
read_corner_spefs $spefs
report_stage 13_eco1_route
add_shift_mode $spefs

# REPAIR ROUND
# Only where a miss remains. Start cells keep their masters and places
# (dont_touch and LOCKED), so the repairs size new cells and put buffers
# into free sites; every net that changed is routed again.
set misses [eco_misses]
puts "eco misses after routing: $misses design-rule pins and missed scenes"
if {$misses > 0} {
  set start [read_start_cells]
  foreach inst [[block] getInsts] {
    if {[dict exists $start [$inst getName]]} { set_dont_touch [$inst getName] }
  }
  set before [lmap inst [[block] getInsts] {$inst getName}]
  set before [lsort $before]
  set record_before [start_record]
  repair_design_rules
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach inst [[block] getInsts] {
    if {[dict exists $start [$inst getName]]} { unset_dont_touch [$inst getName] }
  }
  set added {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact -sorted $before [$inst getName]] < 0} { lappend added $inst }
  }
  puts "eco repair round: [llength $added] cells added"
  settle_new_cells $added
  legalize_new_cells
  set touched [nets_of $added]
  set moved [moved_start_cells $record_before]
  if {[llength $moved]} {
    flow_fail "the repair round moved or resized start cells" $moved
    error "start cells changed"
  }
  add_touched $touched
  route_touched $touched 13_eco1_repair
  check_antennas -report_file $build_dir/reports/13_eco1_repair_antennas.rpt
  save_stage 13_eco1_route
  set spefs [extract_for_timing 13_eco1_route]
  read_corner_spefs $spefs
  foreach corner {slow fast} {
    read_spef -name rc_$corner [dict get $spefs $corner]
  }
  report_stage 13_eco1_route
  puts "eco misses after the repair round: [eco_misses]"
}

set moved [moved_start_cells $record]
if {[llength $moved]} {
  flow_fail "start cells moved or resized" $moved
  error "start cells changed"
}
puts [format "shift mode: setup %.3f ns, hold %.3f ns" \
  [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast]]
