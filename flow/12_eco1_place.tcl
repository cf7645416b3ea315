source [file join [file dirname [info script]] eco1.tcl]

load_corners start
set block [block]
set dbu [$block getDbUnitsPerMicron]

# START CELLS
# The fill goes first, since the 1.0 layout has a filler in every empty site.
remove_fillers
set file [open $start_cells w]
foreach inst [$block getInsts] { puts $file [$inst getName] }
close $file
set file [open $touched_file w]
close $file

# THE COPY
# Lists of the new registers, the changed registers and the copied gates,
# written from the patched netlist by scripts/eco_cones.py
source $build_dir/cones.tcl

# A net of the routed database that already carries a value is taken where
# it has room for one more load. Where several nets carry it (a buffer tree,
# the reset tree), the pin is connected to the one with the fewest loads for
# now and moves to the nearest one with room once the cell is placed.
set new_nets {}
proc eco_net {reference} {
  global new_nets fanout_limit
  lassign $reference kind value
  if {$kind eq "new"} {
    set name [db_name $value]
    if {![dict exists $new_nets $name]} {
      set net [[block] findNet $name]
      if {$net ne "NULL"} { error "new net $name exists already" }
      dict set new_nets $name [odb::dbNet_create [block] $name]
    }
    return [dict get $new_nets $name]
  }
  set best ""
  foreach name $value {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "routed net $name not found" }
    if {[loads $net] < $fanout_limit && ($best eq "" || [loads $net] < [loads $best])} {
      set best $net
    }
  }
  if {$best eq ""} {
    flow_fail "every routed copy of [lindex $value 0] has $fanout_limit loads" $value
    error "no net with room"
  }
  return $best
}

set created {}
set provisional {}
foreach entry [concat $eco_cells $eco_registers] {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend created $inst
  foreach pin $pins {
    lassign $pin pin_name kind value
    [$inst findITerm $pin_name] connect [eco_net [list $kind $value]]
    if {$kind ne "new" && [llength $value] > 1} {
      dict set provisional "[$inst getName]/$pin_name" [list $inst $pin_name $value]
    }
  }
}
puts "eco: [llength $created] cells created, [dict size $new_nets] new nets"

# CHANGED REGISTERS
set replaced {}
foreach entry $eco_changed {
  lassign $entry name pin reference
  set term [[find_inst $name] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect [eco_net $reference]
  dict set replaced [$old getName] $old
}
add_touched $replaced

# REPLACED LOGIC
# Gates whose outputs no longer reach a load go, back to the registers,
# ports and macros; antenna diodes on their nets go with them.
set removed {}
set work [dict keys $replaced]
while {[llength $work]} {
  set next {}
  foreach name $work {
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] > 0 || [llength [$net getBTerms]]} { continue }
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_flop $inst] || ([$master getName] in $clock_gate_cells)} { continue }
      foreach term [$inst getITerms] {
        set input [$term getNet]
        if {[$term isInputSignal] && $input ne "NULL" && ![$input isSpecial]} { lappend next [$input getName] }
      }
    }
    foreach term [$net getITerms] {
      lappend removed "[[$term getInst] getName] [[[$term getInst] getMaster] getName]"
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $net
  }
  set work [lsort -unique $next]
}
set file [open $build_dir/reports/eco1_removed.txt w]
foreach line $removed { puts $file $line }
close $file
puts "eco: [llength $removed] cells of the replaced logic removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of its placed neighbours' pins, passing
# over the copy until every cell has a place, then legalization moves only
# new cells into free sites. Pins on a provisional copy count only when a
# pass places nothing without them, because that copy may stand anywhere.
set placed {}
set pending $created
set rounds 0
set use_provisional 0
while {[llength $pending] && $rounds < 50} {
  set left {}
  foreach inst $pending {
    set xs 0
    set ys 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set key "[$inst getName]/[[$term getMTerm] getName]"
      if {!$use_provisional && [dict exists $provisional $key]} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} { continue }
        if {[lsearch -exact $pending $neighbour] >= 0 && ![dict exists $placed $neighbour]} { continue }
        lassign [inst_center $neighbour] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  set use_provisional [expr {[llength $left] == [llength $pending]}]
  set pending $left
  incr rounds
}
if {[llength $pending]} {
  flow_fail "new cells with no placed neighbour" [lmap inst $pending {$inst getName}]
  error "placement"
}
legalize_new_cells_in_regions $created

# NEAREST COPIES
# Every provisional pin leaves its copy first, and the distance to a copy is
# the one to its nearest pin of the routed database, so that no new cell
# draws another to a copy that stands far from both.
set new_cells {}
foreach inst $created { dict set new_cells [$inst getName] 1 }

proc copy_distance {net inst} {
  global new_cells
  set here [inst_center $inst]
  set best -1
  foreach term [$net getITerms] {
    if {[dict exists $new_cells [[$term getInst] getName]]} { continue }
    set distance [distance_um [inst_center [$term getInst]] $here]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

set first_copies {}
dict for {key entry} $provisional {
  lassign $entry inst pin_name value
  set term [$inst findITerm $pin_name]
  dict set first_copies $key [$term getNet]
  $term disconnect
}

set far_copies 0
dict for {key entry} $provisional {
  lassign $entry inst pin_name value
  set best ""
  set best_distance 0
  foreach name $value {
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] >= $fanout_limit} { continue }
    set distance [copy_distance $net $inst]
    if {$distance < 0} { continue }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best [dict get $first_copies $key] }
  [$inst findITerm $pin_name] connect $best
  if {$best_distance > $eco_near} { incr far_copies }
}
puts "eco: [dict size $provisional] pins moved to their nearest copy, $far_copies of them over $eco_near um away"

# CLOCK LEAVES
# A leaf is ungated when the path from its driver up to the clk_core port
# passes no clock gate. The neighbours' own leaves must be so.
proc ungated_leaf {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::clock_gate_cells} { return 0 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    incr seen
  }
  return 0
}

foreach neighbour {{u_adc_input.in_valid$_DFF_PN0_} {u_cfg_bridge.count_dropped[0]$_DFFE_PN0P_}} {
  set net [[[find_inst $neighbour] findITerm CLK] getNet]
  if {![ungated_leaf $net]} {
    flow_fail "the clock leaf of $neighbour is gated" [list [$net getName]]
    error "gated neighbour"
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} { continue }
  if {[ungated_leaf $net]} { lappend leaves $net }
}

set new_flops [lmap entry $eco_registers {find_inst [lindex $entry 0]}]
set sinks {}
set orphans {}
set report [open $build_dir/reports/eco1_clock_leaves.txt w]
puts $report [format "%-44s %-28s %5s %9s" register leaf loads "reach um"]
foreach flop $new_flops {
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {[loads $net] >= $leaf_limit} { continue }
    set distance [distance_um [inst_center [[driver_of $net] getInst]] [inst_center $flop]]
    if {$distance <= $leaf_reach && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend orphans $flop
    continue
  }
  set before [loads $best]
  [$flop findITerm CLK] connect $best
  dict set sinks [$best getName] $best
  puts $report [format "%-44s %-28s %2d->%-2d %9.1f" [plain_name [$flop getName]] [$best getName] $before \
    [loads $best] $best_distance]
}

# FAR LEAVES
set near_orphans $orphans
set orphans {}
foreach flop $near_orphans {
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {[loads $net] >= $leaf_limit} { continue }
    set distance [distance_um [inst_center [[driver_of $net] getInst]] [inst_center $flop]]
    if {$distance <= $leaf_far_reach && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend orphans $flop
    continue
  }
  set before [loads $best]
  [$flop findITerm CLK] connect $best
  dict set sinks [$best getName] $best
  puts $report [format "%-44s %-28s %2d->%-2d %9.1f" [plain_name [$flop getName]] [$best getName] $before \
    [loads $best] $best_distance]
}

# NEW LEAF
# Flops that find no leaf share one new leaf buffer, a copy of the nearest
# ungated leaf buffer whose input net has room, on that same net, so that
# the new leaf has the depth of its neighbours.
proc signal_term {inst direction} {
  foreach term [$inst getITerms] {
    if {[$term isSpecial] || [[$term getMTerm] getSigType] ne "SIGNAL"} { continue }
    if {$direction eq "out" && [$term isOutputSignal]} { return $term }
    if {$direction eq "in" && [$term isInputSignal]} { return $term }
  }
  return ""
}

set new_leaves {}
if {[llength $orphans]} {
  if {[llength $orphans] >= $leaf_limit} {
    flow_fail "[llength $orphans] new flops find no leaf, more than one new leaf buffer takes" \
      [lmap flop $orphans {$flop getName}]
  }
  set xs 0
  set ys 0
  foreach flop $orphans {
    lassign [inst_center $flop] x y
    incr xs $x
    incr ys $y
  }
  set centre [list [expr {$xs / [llength $orphans]}] [expr {$ys / [llength $orphans]}]]
  set model ""
  set model_distance 0
  foreach net $leaves {
    set driver [[driver_of $net] getInst]
    set parent [[signal_term $driver in] getNet]
    if {$parent eq "NULL" || [loads $parent] >= $leaf_limit || ![ungated_leaf $parent]} { continue }
    set distance [distance_um [inst_center $driver] $centre]
    if {$model eq "" || $distance < $model_distance} {
      set model $driver
      set model_distance $distance
    }
  }
  if {$model eq ""} {
    flow_fail "no ungated leaf buffer whose input net has room for one more" {}
  }
  set parent [[signal_term $model in] getNet]
  set buffer [odb::dbInst_create $block [$model getMaster] ${eco_prefix}clkbuf_leaf_0]
  set leaf [odb::dbNet_create $block ${eco_prefix}clknet_leaf_0]
  $leaf setSigType CLOCK
  [signal_term $buffer in] connect $parent
  [signal_term $buffer out] connect $leaf
  lassign $centre x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend created $buffer
  foreach flop $orphans {
    [$flop findITerm CLK] connect $leaf
    puts $report [format "%-44s %-28s %2d->%-2d %9.1f" [plain_name [$flop getName]] [$leaf getName] 0 \
      [loads $leaf] [distance_um $centre [inst_center $flop]]]
  }
  legalize_new_cells_in_regions [list $buffer]
  puts $report [format "new leaf buffer %s (%s) on %s, beside %s, %.1f um from its flops' centre" \
    [$buffer getName] [[$buffer getMaster] getName] [$parent getName] [$model getName] $model_distance]
  puts "eco: new leaf buffer [$buffer getName] on [$parent getName] for [llength $orphans] flops"
  dict set sinks [$leaf getName] $leaf
  dict set sinks [$parent getName] $parent
}
close $report
add_touched $sinks

# SCAN
# The chains are read from the database by walking each scan_in port to its
# scan_out. Each new flip-flop goes in after the nearest clk_core chain
# member, and takes the scan enable of a nearby member whose net has room.
#
# Shift-mode hold repair put buffers and delay cells into some links, and
# timing repair inverter pairs, so a link is followed through them. The new
# flip-flop takes the link's last net and drives the member that it fed, so
# the cells on the link keep their loads.
proc is_link_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# A link is followed breadth first through the link cells of its net, over
# the buffer trees of nets that also drive logic, nearest first.
proc link_search {net want} {
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$want eq "port"} {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { return $port }
      }
    } else {
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SCD"} { return $term }
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![is_link_cell $inst]} { continue }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} { continue }
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
    if {[dict size $seen] > 4000} { error "scan link search from [$net getName] passes 4000 nets" }
  }
  return ""
}

proc scan_input_of {net} { return [link_search $net scd] }

# The scan_out port at the end of a link, or nothing
proc scan_output_of {net} { return [link_search $net port] }

proc chain_walk {index} {
  set port [[block] findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set walk {}
  while {$net ne "NULL"} {
    set next [scan_input_of $net]
    if {$next eq ""} { break }
    lappend walk [$next getInst]
    set net [[[$next getInst] findITerm Q] getNet]
    if {[llength $walk] > 100000} { error "scan chain $index loops" }
  }
  return $walk
}

set chain_of {}
foreach {chain clock} $scan_chains {
  foreach flop [chain_walk $chain] { dict set chain_of $flop $chain }
}
set scan_enables {}
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set nearest ""
  set nearest_distance 0
  dict for {member chain} $chain_of {
    if {[dict get $scan_chains $chain] ne "clk_core" || [lsearch -exact $new_flops $member] >= 0} { continue }
    set distance [distance_um [inst_center $member] [list $x $y]]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $member
      set nearest_distance $distance
    }
  }
  set q [[$nearest findITerm Q] getNet]
  set follower [scan_input_of $q]
  set own_q [[$flop findITerm Q] getNet]
  if {$follower ne ""} {
    set link [$follower getNet]
    $follower disconnect
    $follower connect $own_q
  } else {
    set port [scan_output_of $q]
    if {$port eq ""} { error "chain link after [$nearest getName] not found" }
    set link [$port getNet]
    $port disconnect
    $port connect $own_q
  }
  dict set scan_enables [$link getName] $link
  [$flop findITerm SCD] connect $link
  dict set chain_of $flop [dict get $chain_of $nearest]
  dict set scan_enables [$q getName] $q

  # Scan enable of the nearest member with room
  set enable ""
  set enable_distance 0
  dict for {member chain} $chain_of {
    set net [[$member findITerm SCE] getNet]
    if {$net eq "NULL" || [loads $net] >= $fanout_limit} { continue }
    set distance [distance_um [inst_center $member] [list $x $y]]
    if {$enable eq "" || $distance < $enable_distance} {
      set enable $net
      set enable_distance $distance
    }
  }
  [$flop findITerm SCE] connect $enable
  dict set scan_enables [$enable getName] $enable
  puts [format "scan: %s after %s (chain %d, %.1f um), enable %s" [plain_name [$flop getName]] \
    [plain_name [$nearest getName]] [dict get $chain_of $flop] $nearest_distance [$enable getName]]
}
add_touched $scan_enables

# The chain report of the stitched database, which the scan shift
# simulation of this level reads
set log [open $build_dir/reports/scan_chains.rpt w]
puts $log [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
foreach {chain clock} $scan_chains {
  set walk [chain_walk $chain]
  set out [scan_output_of [[[lindex $walk end] findITerm Q] getNet]]
  if {$out eq "" || [$out getName] ne "scan_out\[$chain\]"} {
    flow_fail "scan chain $chain does not end at scan_out\[$chain\]" {}
    error "scan chain"
  }
  puts $log [format "%-6s %-9s %7d  %-40s %s" $chain $clock [llength $walk] \
    [[lindex $walk 0] getName] [[lindex $walk end] getName]]
}
close $log

# TOUCHED NETS
# Every net of a new cell, the replaced registers' inputs, the leaves, the
# chain links and the scan enables
add_touched [nets_of $created]
global_connect
check_placement -verbose

save_stage 12_eco1_place
write_verilog -remove_cells $fill_cells $build_dir/12_eco1_place.v
puts "stage 12_eco1_place: [llength $created] cells added, [llength $removed] removed"
