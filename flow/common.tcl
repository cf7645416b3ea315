set flow_dir  [file dirname [file normalize [info script]]]
set revision  $::env(PNR_REV)
set build_dir $::env(PNR_BUILD)
set sdc_file  $::env(PNR_SDC)

foreach name [list $revision.tcl settings.tcl geometry.tcl] {
  source [file join $flow_dir $name]
}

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
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc load_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_dont_use $::dont_use_cells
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
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

proc settle_into_regions {} {
  set members [region_members]
  set dbu [[block] getDbUnitsPerMicron]
  set regions {}
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} { continue }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $dbu}}]
    }
    lappend regions $group $boxes
  }
  set joined 0
  set released 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $members [string map {\\ ""} [$inst getName]]]} {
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
    foreach {group boxes} $regions {
      foreach box $boxes {
        set distance [box_distance $x $y $box]
        if {$distance <= $best} {
          set nearest $group
          set best $distance
        }
      }
    }
    set group [$inst getGroup]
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
