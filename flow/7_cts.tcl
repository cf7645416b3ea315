source [file join [file dirname [info script]] backend.tcl]

load_corners 6_detail_place
load_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder clusters the SRAM clock pins among themselves and put
# their buffers up to 850 um away, with 0.6 ns of slew at the pins. They are
# taken off the clock for the build and hung on the register tree after it.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set term [$inst findITerm A_CLK]
    lappend sram_clocks $term [[$term getNet] getName]
    $term disconnect
  }
}

# REGIONS LIFTED
# The tree builder keeps its buffers out of every region, so the registers
# in the record channel were clocked from the free band 500 um south, with
# 1.4 ns of skew and 0.75 ns of slew. The regions are taken down for the
# build and put back as they were, and settle_into_regions later takes in
# the buffers that stand inside them.
set lifted {}
foreach group [[block] getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} { continue }
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set members {}
  foreach inst [$group getInsts] {
    lappend members [$inst getName]
    $group removeInst $inst
  }
  lappend lifted [$group getName] [$region getRegionType] $boxes $members
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so it also bounds
# the sink clusters.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$tree_tool_options

foreach {name type boxes members} $lifted {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [[block] findInst $member]
    if {$inst ne "NULL"} { $group addInst $inst }
  }
}

# Each SRAM clock pin gets a buffer of its own, fed from the earliest net of
# its clock within 250 um that has room under the fanout limit. The read path
# binds (7.7 ns from clock to data at the slow corner) and the inputs have
# time to spare, so an early SRAM clock is worth more than a balanced one. A
# net serves only if it carries the clock in its own sense, behind an even
# count of inverters.
set sram_reach [um 250.0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_source {net} {
  set inverters 0
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [list [$net getName] [expr {$inverters % 2}]]
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} { incr inverters }
    set net [[$driver findITerm A] getNet]
  }
}

set sram_clock_names [lsort -unique [dict values $sram_clocks]]
set candidates {}
foreach net [[block] getNets] {
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term } else { incr loads }
  }
  if {$driver eq "" || $loads >= 8 || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [tree_source $net] root inverted
  if {$inverted || $root ni $sram_clock_names} { continue }
  set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
  dict set candidates $net [list [$driver getInst] $loads $root [get_property $pin arrival_max_rise]]
}

foreach {term clock} $sram_clocks {
  lassign [$term getAvgXY] found x y
  set best ""
  set nearest ""
  dict for {net candidate} $candidates {
    lassign $candidate driver loads root arrival
    if {$loads >= 8 || $root ne $clock} { continue }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
      set nearest_arrival $arrival
    }
    if {$distance > $sram_reach} { continue }
    if {$best eq "" || $arrival < $best_arrival} {
      set best $net
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  # Without a net in reach, the nearest with room serves
  if {$best eq ""} {
    if {$nearest eq ""} {
      error "no net of $clock has room for the clock pin of [[$term getInst] getName]"
    }
    set best $nearest
    set best_distance $nearest_distance
    set best_arrival $nearest_arrival
  }
  $term connect $best

  # A buffer of its own at the pin keeps the pin's load off the tree net
  set macro [$term getInst]
  set side [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + $side * ($macro_halo + 2.0)}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$macro getName]/A_CLK] -location $location \
    -buffer_name clkbuf_sram -net_name clknet_sram
  lassign [dict get $candidates $best] driver loads root arrival
  dict set candidates $best [list $driver [incr loads] $root $arrival]
  puts [format "clock pin of %s on %s of %s, %.0f um from its driver, arrival %.3f ns" \
    [[$term getInst] getName] [$best getName] $clock [expr {$best_distance / 1000.0}] $best_arrival]
}

# A clock with only a few registers can come out with its port still driving
# register pins straight. Such a net gets a root buffer.
foreach port {clk_core clk_reg} {
  set net [[[block] findBTerm $port] getNet]
  set sinks 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} { incr sinks }
  }
  if {$sinks > 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${port}_root -net_name ${port}_root
    puts "clock $port: root buffer put ahead of $sinks register pins"
  }
}

# TIMING REPAIR
load_tree_constraints
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Scan shift holds scan_en at 1, which opens every clock gate and changes
# the tree that the shift paths see. Hold is repaired once more with scan_en
# set, and the functional case is restored after.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE
place_ties_at_pins
settle_into_regions
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage 7_cts

save_stage 7_cts
