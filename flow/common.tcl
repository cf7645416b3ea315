set flow_dir  [file dirname [file normalize [info script]]]
set revision  $::env(PNR_REV)
set build_dir $::env(PNR_BUILD)
set sdc_file  $::env(PNR_SDC)

# A revision file can name settings of its own, read after the common ones
source [file join $flow_dir $revision.tcl]
source [file join $flow_dir settings.tcl]
if {[info exists after_settings]} {
  foreach name $after_settings {
    source [file join $flow_dir $name]
  }
}
source [file join $flow_dir geometry.tcl]

set_thread_count $::env(PNR_THREADS)

# LIBRARIES
proc read_libraries {} {
  global tech_lef cell_lef cell_lib_slow sram_dir sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
  read_liberty $cell_lib_slow
}

# CHECKPOINTS
proc load_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
  check_macros
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# The timer only warns about a constraint that names nothing, and such a
# line would leave its paths untimed, so every warning of the SDC fails here.
proc load_constraints {{unstitched 0}} {
  global sdc_file
  with_output_to_variable messages { read_sdc $sdc_file }
  puts -nonewline $messages
  set warnings [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
  if {[llength $warnings]} {
    flow_fail "warnings from the timer while reading $sdc_file: [llength $warnings]" $warnings
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_dont_use $::dont_use_cells
  check_constraints $unstitched
}

# FLOW CHECKS
proc flow_fail {what problems} {
  puts "FLOW CHECK FAILED: $what"
  foreach line [lrange $problems 0 19] {
    puts "  $line"
  }
  if {[llength $problems] > 20} {
    puts "  ... [expr {[llength $problems] - 20}] more"
  }
  exit 1
}

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc box_inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc box_um {box} {
  return [lmap v $box {format %.3f $v}]
}

# Every macro as the plan has it, on the manufacturing grid, inside the
# L-shaped core and clear of the other macros.
proc check_macros {} {
  set dbu [[block] getDbUnitsPerMicron]
  set grid [um $::manufacturing_grid]
  set problems {}
  set planned {}
  foreach macro $::macro_plan {
    lassign $macro wrapper master orient facing x y
    if {[catch {find_macro $wrapper} inst]} {
      lappend problems $inst
      continue
    }
    lappend planned $inst
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], planned $master"
    }
    if {[$inst getOrient] ne $orient} {
      lappend problems "$name is turned [$inst getOrient], planned $orient"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != [um $x] || $at_y != [um $y]} {
      lappend problems "$name stands at ([expr {double($at_x) / $dbu}], [expr {double($at_y) / $dbu}]), planned ($x, $y)"
    }
  }

  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    if {$inst ni $planned} {
      lappend problems "$name is not in the macro plan"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend problems "$name is not placed"
      continue
    }
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    foreach v $corners {
      if {$v % $grid != 0} {
        lappend problems "$name has a corner off the $::manufacturing_grid um grid: [box_um [lmap c $corners {expr {double($c) / $dbu}}]]"
        break
      }
    }
    set box [lmap v $corners {expr {double($v) / $dbu}}]
    if {![box_inside $box $::die_box]} {
      lappend problems "$name reaches outside the die: [box_um $box]"
    } elseif {![box_inside $box $::core_box]} {
      lappend problems "$name reaches outside the core: [box_um $box]"
    }
    if {[box_overlap $box $::notch_box]} {
      lappend problems "$name overlaps the notch: [box_um $box]"
    } elseif {[box_overlap $box $::core_cut_box]} {
      lappend problems "$name reaches into the notch's core margin: [box_um $box]"
    }
    foreach {other other_box} $boxes {
      if {[box_overlap $box $other_box]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength $problems]} {
    flow_fail "faults in the macro placement: [llength $problems]" $problems
  }
  puts "macros: [expr {[llength $boxes] / 2}] as planned"
}

# Every wrapper strip inside the core and clear of the keep-outs
# and of the other strips. A channel too low for the strips that face into
# it shows here.
proc check_strips {} {
  set problems {}
  set seen {}
  foreach strip $::strip_plan {
    lassign $strip wrapper rows box
    if {![box_inside $box $::core_box] || [box_overlap $box $::core_cut_box]} {
      lappend problems "the strip of $wrapper leaves the L-shaped core: [box_um $box]"
    }
    foreach keepout $::keepout_boxes {
      if {[box_overlap $box $keepout]} {
        lappend problems "the strip of $wrapper runs into the keep-out [box_um $keepout]: [box_um $box]"
      }
    }
    foreach {other other_box} $seen {
      if {[box_overlap $box $other_box]} {
        lappend problems "the strips of $wrapper and $other overlap"
      }
    }
    lappend seen $wrapper $box
  }
  if {[llength $problems]} {
    flow_fail "faults in the wrapper strips: [llength $problems]" $problems
  }
  puts "strips: [llength $::strip_plan] wrapper strips clear of the keep-outs"
}

# Every register of a wrapper, and every tie cell on its macro's pins, inside
# the wrapper's strip after legalization.
proc check_wrapper_strips {} {
  set dbu [[block] getDbUnitsPerMicron]
  set problems {}
  set registers {}
  set strip_of {}
  if {![llength $::strip_plan]} {
    lappend problems "the plan has no wrapper strips"
  }
  foreach strip $::strip_plan {
    lassign $strip wrapper rows box
    dict set strip_of $wrapper $box
    dict set registers $wrapper 0
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set name [string map {\\ ""} [$inst getName]]
    set wrapper ""
    if {[is_flop $inst]} {
      set wrapper [lindex [split $name "./"] 0]
      if {![dict exists $strip_of $wrapper]} { continue }
      dict incr registers $wrapper
    } elseif {[is_tie [$inst getMaster]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} { continue }
        foreach load [$net getITerms] {
          set macro [$load getInst]
          if {![[$macro getMaster] isBlock]} { continue }
          set owner [lindex [split [string map {\\ ""} [$macro getName]] "./"] 0]
          if {[dict exists $strip_of $owner]} { set wrapper $owner }
        }
      }
      if {$wrapper eq ""} { continue }
    } else {
      continue
    }
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set strip [lmap v [dict get $strip_of $wrapper] {um $v}]
    if {![box_inside $box $strip]} {
      lappend problems "$name stands at [box_um [lmap v $box {expr {double($v) / $dbu}}]],\
        outside the strip of $wrapper [box_um [dict get $strip_of $wrapper]]"
    }
  }
  dict for {wrapper count} $registers {
    if {$count == 0} {
      lappend problems "no register of $wrapper found"
    }
  }
  if {[llength $problems]} {
    flow_fail "wrapper cells outside their strips: [llength $problems]" $problems
  }
  puts "strips: [tcl::mathop::+ {*}[dict values $registers]] wrapper registers and their macros' tie cells in their strips"
}

# Every supply pin on its own net after global_connect, and each net's grid
# in one piece. Before legalization the cells stand off their rails, so
# check_power_grid then judges the grid alone.
proc check_supplies {{cells_legal 0}} {
  set want(POWER) $::power_net
  set want(GROUND) $::ground_net
  set problems {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$on ne $want($type)} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on $on, not $want($type)"
      }
    }
  }
  if {[llength $problems]} {
    flow_fail "supply pins off $::power_net and $::ground_net: [llength $problems]" $problems
  }
  set options [expr {$cells_legal ? {} : {-floorplanning}}]
  foreach net [list $::power_net $::ground_net] {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      flow_fail "the $net grid is not in one piece" [list "check_power_grid: $message, see the lines above"]
    }
  }
  puts "supplies: every supply pin on $::power_net or $::ground_net, both grids whole"
}

# check_setup with the functional SDC must find nothing. Before stitching,
# the scan inputs of the flip-flops are left open and so untimed; only these
# are let pass, and only while they have no net.
proc check_constraints {{unstitched 0}} {
  with_output_to_variable report { check_setup -verbose }
  set problems {}
  set excused 0
  set headings {}
  set open [expr {$unstitched ? [open_scan_inputs] : {}}]
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} { continue }
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count heading]} {
      lappend headings $heading
      set expected($heading) $count
      set listed($heading) 0
      continue
    }
    if {![llength $headings] || ![regexp {^\s+(\S.*)$} $line -> pin]} {
      lappend problems "unread line of check_setup: $line"
      continue
    }
    incr listed($heading)
    if {$unstitched && [string match "unconstrained endpoint*" $heading]
        && [dict exists $open [string map {\\ ""} $pin]]} {
      incr excused
      continue
    }
    lappend problems "$heading: $pin"
  }
  foreach heading $headings {
    if {$listed($heading) != $expected($heading)} {
      lappend problems "check_setup counts $expected($heading) $heading but names $listed($heading)"
    }
  }
  if {[llength $problems]} {
    flow_fail "timing faults left by the constraints: [llength $problems]" $problems
  }
  puts "constraints: check_setup finds nothing[expr {$excused ? ", $excused open scan inputs aside" : ""}]"
}

proc open_scan_inputs {} {
  set open {}
  set twins [dict values $::scan_twins]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $twins && [[$inst findITerm SCD] getNet] eq "NULL"} {
      dict set open "[string map {\\ ""} [$inst getName]]/SCD" 1
    }
  }
  return $open
}

# QUERIES
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block {} {
  return [ord::get_db_block]
}

# The macro of a wrapper instance such as u_rec0, whatever the separator.
proc find_macro {wrapper} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^\\\\?[string map {. \\.} $wrapper]\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "wrapper $wrapper: [llength $found] macros found"
  }
  return [lindex $found 0]
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[lsearch -exact [dict keys $::scan_twins] $master] >= 0
                || [lsearch -exact [dict values $::scan_twins] $master] >= 0}]
}

# Clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[lsearch -exact $seen $inst] >= 0} { return "" }
    lappend seen $inst
    set next "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}

proc is_sync_first_stage {name} {
  set name [string map {\\ ""} $name]
  foreach pattern $::sync_first_stage_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Region members from the netlist, worked out ahead of the floorplan.
proc region_members {} {
  global build_dir
  set owner {}
  set file [open $build_dir/regions.txt]
  while {[gets $file line] >= 0} {
    dict set owner {*}$line
  }
  close $file
  return $owner
}

# The placer closes every region to cells of other groups, and legalization
# would carry a cell that stands in a foreign region or in a keep-out far away
# to free rows. So before it, every cell that the netlist does not tie to a
# region joins the region that it stands in, or the nearest one within reach
# if it stands in a keep-out, and leaves any other. The repairs put their
# buffers into the driver's group, wherever the loads are.
#
# Tie cells are the exception. Design-rule repair gives each tied SRAM pin
# and each reset pin of a flip-flop without reset a tie cell of its own and
# stands it anywhere, so a tie cell joins the region of the cells it drives
# and is moved beside the first of them.
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

proc is_tie {master} {
  set outputs 0
  set others 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs } else { incr others }
  }
  return [expr {$outputs == 1 && $others == 0}]
}

# Region of every load of a tie cell and the first load's pin, or nothing
# where the loads lie in more than one region or in none.
proc tie_loads {inst members} {
  set owner ""
  set first ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} { continue }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} { continue }
      set name [string map {\\ ""} [[$load getInst] getName]]
      if {![dict exists $members $name]} { return {} }
      set region [dict get $members $name]
      if {$owner ne "" && $region ne $owner} { return {} }
      set owner $region
      if {$first eq ""} { set first $load }
    }
  }
  return [expr {$owner eq "" ? {} : [list $owner $first]}]
}

# Lower-left corner for inst beside pin, inside the nearest of boxes
proc beside_pin {inst pin boxes} {
  set dbu [[block] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found px py
  set px [expr {double($px) / $dbu}]
  set py [expr {double($py) / $dbu}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set best ""
  foreach box $boxes {
    set distance [box_distance $px $py $box]
    if {$best eq "" || $distance < $best} {
      set best $distance
      lassign $box x0 y0 x1 y1
      set x [expr {min(max($px, $x0), $x1 - $width)}]
      set y [expr {min(max($py, $y0), $y1 - $height)}]
    }
  }
  return [list [um $x] [um $y]]
}

proc settle_into_regions {} {
  set members [region_members]
  set dbu [[block] getDbUnitsPerMicron]
  set regions {}
  set group_of {}
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $dbu}}]
    }
    lappend regions $group $boxes
    dict set group_of [$group getName] $group
  }
  set ties {}
  set joined 0
  set released 0
  set tie_moves 0
  set tie_distance 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $members [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    if {![dict exists $ties [$master getName]]} {
      dict set ties [$master getName] [is_tie $master]
    }
    set group [$inst getGroup]
    if {[dict get $ties [$master getName]] && [llength [set loads [tie_loads $inst $members]]]} {
      lassign $loads owner pin
      set target [dict get $group_of $owner]
      lassign [$inst getLocation] x0 y0
      lassign [beside_pin $inst $pin [dict get $regions $target]] x y
      if {abs($x - $x0) + abs($y - $y0) > [um 20.0]} {
        $inst setLocation $x $y
        incr tie_moves
        set tie_distance [expr {$tie_distance + double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
      }
      if {$group ne $target} {
        if {$group ne "NULL"} { $group removeInst $inst }
        $target addInst $inst
        incr joined
      }
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set blocked 0
    foreach box [concat $::keepout_boxes [list $::core_cut_box]] {
      if {[box_distance $x $y $box] == 0} { set blocked 1 }
    }
    set nearest "NULL"
    set best [expr {$blocked ? $::settle_reach : 0}]
    foreach {other boxes} $regions {
      foreach box $boxes {
        set distance [box_distance $x $y $box]
        if {$distance <= $best} {
          set nearest $other
          set best $distance
        }
      }
    }
    if {$group ne "NULL" && $group ne $nearest} {
      $group removeInst $inst
      set group "NULL"
      incr released
    }
    if {$group eq "NULL" && $nearest ne "NULL"} {
      $nearest addInst $inst
      incr joined
    }
  }
  puts "regions: $joined free cells joined a region, $released left one"
  puts [format "regions: %d tie cells moved beside their loads, %.0f um on average" \
    $tie_moves [expr {$tie_moves ? $tie_distance / $tie_moves : 0}]]
}

# TIMING REPORTS
proc report_worst_paths {stage} {
  global build_dir
  set file $build_dir/reports/${stage}_timing.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 3 >> $file
  report_unit_slack $stage
  puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns (see $file)"
}

# The worst path into the registers of each unit, so that the RTL owners see
# their own paths.
proc report_unit_slack {stage} {
  global build_dir
  set units {}
  foreach {region names} $::regions {
    foreach unit $names { lappend units $unit }
  }
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set first [lindex [split [string trimleft $name "\\"] "./"] 0]
    if {[string match u_* $first] && $first ni $units} { lappend units $first }
  }
  set paths $build_dir/reports/${stage}_unit_paths.rpt
  file delete -force $paths
  set out [open $build_dir/reports/${stage}_units.rpt w]
  puts $out [format "%-28s %10s %8s" unit "slack(ns)" endpoints]
  foreach unit [lsort -unique $units] {
    set pins [get_pins -quiet -hierarchical "$unit.*/D"]
    if {[llength $pins] == 0} { continue }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $path] == 0} { continue }
    puts $out [format "%-28s %10.3f %8d" $unit [get_property [lindex $path 0] slack] [llength $pins]]
    report_checks -path_delay max -to $pins -group_path_count 1 -format full -digits 3 >> $paths
  }
  close $out
}
