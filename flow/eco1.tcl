source [file join [file dirname [info script]] backend.tcl]

# ECO 1 works on a copy of release 1.0's routed database. Every cell of that
# database is a start cell: its master, place and orientation stay, save for
# the replaced logic and the fill.
set eco_prefix   eco1_
set start_cells  $build_dir/start_cells.txt
set touched_file $build_dir/touched_nets.txt

# NEW CLOCK SINKS
# A new flip-flop takes an ungated clk_core leaf with fewer than 8 loads,
# because the kit's fanout limit of 8 holds on clock nets and the tree was
# built to it. The leaf's driver must stand within this reach of the flop.
set leaf_reach  80.0
set leaf_limit  8

# A flop that finds no such leaf takes the nearest one with room within the
# far reach before it may share a new leaf buffer. Flops spread far apart
# on one new leaf gave it a clock slew of 369 ps against the limit of 150.
set leaf_far_reach 300.0

# Fanout limit of the kit's cells, kept by every net that the ECO loads more
set fanout_limit 8

# A new flip-flop that its region cannot take stops at the first other place
# within this distance of its start
set eco_near 30.0

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} [string map {\\ ""} $name]]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $name" {}
    error "no instance $name"
  }
  return $inst
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne $::antenna_cell} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double([[block] getDbUnitsPerMicron])}]
}

proc read_start_cells {} {
  global start_cells
  set names {}
  set file [open $start_cells]
  while {[gets $file line] >= 0} { dict set names $line 1 }
  close $file
  return $names
}

# Start cells are LOCKED around each legalization, so that only new cells move.
proc legalize_new_cells {{check 1}} {
  set start [read_start_cells]
  set locked {}
  foreach inst [[block] getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} { return -code error $message }
  if {$check} { check_placement -verbose }
}

# A cell kept out of a legalization waits LOCKED on the die's corner,
# outside every row, since the legalizer moves every cell that is not fixed.
proc park {inst} {
  set die [[block] getDieArea]
  $inst setPlacementStatus PLACED
  $inst setLocation [$die xMin] [$die yMin]
  $inst setPlacementStatus LOCKED
}

# The new flip-flops, the widest new cells, take their sites before the
# gates, which fit the narrower pieces of row that are left.
proc legalize_widest_first {insts} {
  set gates {}
  set flops {}
  foreach inst $insts {
    if {[is_flop $inst]} {
      lappend flops $inst
    } else {
      lappend gates [list $inst [$inst getLocation]]
      park $inst
    }
  }
  set failed [catch {legalize_new_cells 0} message]
  foreach gate $gates {
    lassign $gate inst location
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
  }
  if {$failed} { return -code error $message }
  if {![llength $gates]} { return }
  foreach inst $flops { $inst setPlacementStatus LOCKED }
  set failed [catch {legalize_new_cells} message]
  foreach inst $flops { $inst setPlacementStatus PLACED }
  if {$failed} { return -code error $message }
}

# Region groups and their boxes in um
proc region_boxes {} {
  set dbu [[block] getDbUnitsPerMicron]
  set boxes_of {}
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $dbu}}]
    }
    dict set boxes_of $group $boxes
  }
  return $boxes_of
}

proc join_group {inst group} {
  set now [$inst getGroup]
  if {$now eq $group} { return }
  if {$now ne "NULL"} { $now removeInst $inst }
  if {$group ne "NULL"} { $group addInst $inst }
}

# New cells first legalize in the regions that they stand in, the flip-flops
# before the gates. Where a region has no piece of row wide enough left, each
# flip-flop in turn tries its own region, then the other regions nearest
# first, then the free rows between them, and takes the place that moves it
# least, the first within eco_near; the gates follow, in their regions or
# else in the free rows.
proc legalize_new_cells_in_regions {insts} {
  settle_new_cells $insts
  set start {}
  foreach inst $insts { dict set start $inst [$inst getLocation] }
  if {![catch {legalize_widest_first $insts} message]} { return }
  puts "eco: legalization in the regions failed ($message); each new flip-flop tries the regions in turn"
  set dbu [[block] getDbUnitsPerMicron]
  set boxes_of [region_boxes]
  set saved {}
  foreach inst $insts {
    dict set saved $inst [dict get $start $inst]
    park $inst
  }
  set placed {}
  foreach inst $insts {
    if {![is_flop $inst]} { continue }
    lassign [dict get $saved $inst] x y
    set ranked {}
    dict for {group boxes} $boxes_of {
      set distance 1e9
      foreach box $boxes {
        set distance [expr {min($distance, [box_distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $box])}]
      }
      lappend ranked [list $group [expr {$group eq [$inst getGroup] ? -1 : $distance}]]
    }
    set candidates [lmap item [lsort -real -index 1 $ranked] {lindex $item 0}]
    lappend candidates NULL
    set best ""
    set best_moved 0
    foreach group $candidates {
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      join_group $inst $group
      if {[catch {legalize_new_cells 0} message]} { continue }
      lassign [$inst getLocation] x1 y1
      set moved [expr {double(abs($x1 - $x) + abs($y1 - $y)) / $dbu}]
      if {$best eq "" || $moved < $best_moved} {
        set best $group
        set best_moved $moved
      }
      if {$moved <= $::eco_near} { break }
    }
    if {$best eq ""} { return -code error "no place for [$inst getName]: $message" }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    join_group $inst $best
    legalize_new_cells 0
    $inst setPlacementStatus LOCKED
    lappend placed $inst
    set where [expr {[$inst getGroup] eq "NULL" ? "the free rows" : "region [[$inst getGroup] getName]"}]
    puts [format "eco: %s placed in %s, %.1f um from its start" [$inst getName] $where $best_moved]
  }
  foreach inst $insts {
    if {[is_flop $inst]} { continue }
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[dict get $saved $inst]
  }
  if {[catch {legalize_new_cells} message]} {
    puts "eco: the gates find no place in their regions ($message); they leave them"
    foreach inst $insts {
      if {![is_flop $inst]} { join_group $inst NULL }
    }
    legalize_new_cells
  }
  foreach inst $placed { $inst setPlacementStatus PLACED }
}

# Only the given new cells join a region: the one they stand in, or the
# nearest within reach where they stand in a keep-out. Start cells keep their
# groups, since the 1.0 layout has settled them.
proc settle_new_cells {insts} {
  set dbu [[block] getDbUnitsPerMicron]
  set boxes_of {}
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $dbu}}]
    }
    dict set boxes_of $group $boxes
  }
  set joined 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set blocked 0
    foreach box [concat $::keepout_boxes [list $::core_cut_box]] {
      if {[box_distance $x $y $box] == 0} { set blocked 1 }
    }
    set nearest "NULL"
    set best [expr {$blocked ? $::settle_reach : 0}]
    dict for {group boxes} $boxes_of {
      foreach box $boxes {
        set distance [box_distance $x $y $box]
        if {$distance <= $best} {
          set nearest $group
          set best $distance
        }
      }
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne $nearest} { $group removeInst $inst }
    if {$nearest ne "NULL" && $group ne $nearest} {
      $nearest addInst $inst
      incr joined
    }
  }
  puts "eco: $joined of [llength $insts] new cells joined a region"
}

# Start cells whose place, master or orientation differ from the record
proc moved_start_cells {record} {
  set moved {}
  dict for {name was} $record {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { continue }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$now ne $was} { lappend moved $name }
  }
  return $moved
}

proc start_record {} {
  set record {}
  foreach name [dict keys [read_start_cells]] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { continue }
    dict set record $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc read_touched {} {
  global touched_file
  set nets {}
  set file [open $touched_file]
  while {[gets $file line] >= 0} {
    set net [[block] findNet $line]
    if {$net ne "NULL"} { dict set nets $line $net }
  }
  close $file
  return $nets
}

# ROUTE THE TOUCHED NETS
# Only nets whose pins changed lose their wires; every other wire stays.
proc route_touched {nets stage} {
  global build_dir signal_layer_min signal_layer_max
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/${stage}_route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

# Nets of the given cells
proc nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

proc add_touched {nets} {
  global touched_file
  set file [open $touched_file a]
  dict for {name net} $nets { puts $file $name }
  close $file
}

# Design-rule pins and missed scenes, on the parasitics loaded
proc eco_misses {} {
  set_mode func
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  foreach scene {slow fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} { incr misses }
  }
  return $misses
}
