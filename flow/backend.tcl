source [file join [file dirname [info script]] common.tcl]

set cell_lib_fast  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib_typ   $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ)  typ_1p20V_25C
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell   sg13g2_antennanp
set rc_rules       $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Options that only the router's own tool takes
source $::env(PNR_TOOL_HOOKS)

# MARGINS
# Until the wires are routed the repairs see estimated parasitics, so they
# keep 50 ps of setup and 100 ps of hold in hand, and repair slew and load
# to 20% inside each limit.
set setup_margin   0.05
set hold_margin    0.10
set route_slew_margin 20
set route_cap_margin  20

# The ECO times the sign-off command's own parasitics, so its design-rule
# repairs need no margin. It keeps 50 ps of setup and hold for the top,
# where flat timing reads the block a few ps apart from the block alone.
set eco_setup_margin 0.05
set eco_hold_margin  0.05

# BOTH CORNERS
# Setup is repaired at the slow corner and hold at the fast one, so every
# stage from the tree on loads the SRAM views and the cells at both.
proc load_corners {name} {
  global tech_lef cell_lef cell_lib_slow cell_lib_fast sram_dir sram_masters sram_corner build_dir
  define_corners slow fast
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach corner {slow fast} {
    set cells [expr {$corner eq "slow" ? $cell_lib_slow : $cell_lib_fast}]
    read_liberty -corner $corner $cells
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
  }
  read_db $build_dir/$name.odb
  tool_settings
}

# Clocks are propagated once the tree stands, and the port budgets then
# count from the registers' mean arrival, which the SDC works out as it is read.
proc load_tree_constraints {} {
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
}

# SRAM TIE CELLS
# Design-rule repair gives each tied SRAM pin (the test port and A_DLY) a tie
# cell of its own and places it where the regions allow. A record channel
# macro was then tied from the south channel, 850 um away across the double
# row, on wires that only Metal5 can carry over the macros. Before each
# legalization every such tie cell moves in front of its pin, and settling
# takes it into the region there.
proc place_ties_at_pins {} {
  set moved 0
  set distance 0.0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} { continue }
    set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    if {[$output getNet] eq "NULL"} { continue }
    set pin ""
    foreach term [[$output getNet] getITerms] {
      if {[$term getInst] ne $inst} { set pin $term }
    }
    if {$pin eq "" || ![[[$pin getInst] getMaster] isBlock]} { continue }
    lassign [$pin getAvgXY] found x y
    set side [expr {[[$pin getInst] getOrient] eq "MX" ? 1 : -1}]
    set y [expr {$y + $side * [um [expr {$::macro_halo + 2.0}]]}]
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) < [um 20.0]} { continue }
    set distance [expr {$distance + (abs($x - $x0) + abs($y - $y0)) / 1000.0}]
    $inst setLocation $x $y
    incr moved
  }
  puts [format "tie cells: %d moved in front of their SRAM pins, %.0f um on average" \
    $moved [expr {$moved ? $distance / $moved : 0}]]
}

# EXTRACTION
# The timer gets the sign-off command's parasitics at each corner: one
# extraction with the kit's rules (flow/extract.tcl), and the nominal
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
# which goes into each corner's copy as its SPEF capacitance unit.
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
set extract_tool [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

proc extract_for_timing {name} {
  global build_dir rc_rules rc_scale extract_tool tech_lef cell_lef sram_dir sram_masters flow_dir
  set def $build_dir/$name.rc.def
  set nominal $build_dir/$name.spef
  write_def $def
  set lefs [list $tech_lef $cell_lef]
  foreach master $sram_masters {
    lappend lefs $sram_dir/lef/$master.lef
  }
  set log $build_dir/$name.extract.log
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$rc_rules EXTRACT_SPEF=$nominal \
      $extract_tool -no_splash -no_init -threads 1 -exit $flow_dir/extract.tcl > $log 2>@1} problem]} {
    flow_fail "extraction of $name ended with an error (see $log)" [list $problem]
  }
  file delete $def
  if {![file exists $nominal]} {
    flow_fail "extraction of $name wrote no SPEF (see $log)" {}
  }

  set spefs [dict create typ $nominal]
  foreach corner {slow fast} {
    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $rc_scale($corner) PF" text]} {
      flow_fail "no capacitance unit of 1 PF in $nominal" {}
    }
    set scaled $build_dir/$name.$corner.spef
    set file [open $scaled w]
    puts -nonewline $file $text
    close $file
    dict set spefs $corner $scaled
  }
  return $spefs
}

# Both corners of the default mode from one extraction
proc read_corner_spefs {spefs} {
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $spefs $corner]
  }
}

# DESIGN RULES ON THE TEST NETS
# Under case analysis the scan_en and test_mode trees carry no slew, so the
# repairs passed over them, while sign-off found a scan_en branch at 2.6 ns
# against 2.507. The functional mode frees both ports for the repair.
proc repair_design_rules {args} {
  set ports [get_ports {scan_en test_mode}]
  set_mode func
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}

# SHIFT MODE
# Scan shift times the crossings between the two clocks as paths of one
# 50 ns clock, and those missed hold by up to 44 ps at sign-off. The shift
# constraints join as a second mode, with a scene at each corner, so that
# the ECO's repairs cover both modes.
proc add_shift_mode {spefs} {
  global cell_lib_slow cell_lib_fast sram_dir sram_masters sram_corner sdc_file
  foreach corner {slow fast} {
    read_spef -name rc_$corner [dict get $spefs $corner]
  }
  read_sdc -mode shift [string map {_func.sdc _shift.sdc} $sdc_file]
  foreach corner {slow fast} {
    set libraries [expr {$corner eq "slow" ? $cell_lib_slow : $cell_lib_fast}]
    foreach master $sram_masters {
      lappend libraries $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    define_scene shift_$corner -mode shift -liberty $libraries -spef rc_$corner
  }
  set_propagated_clock [all_clocks]
  puts [format "shift mode: setup %.3f ns, hold %.3f ns" \
    [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast]]
}

# REPORTS
proc report_stage {stage} {
  global build_dir
  set file $build_dir/reports/${stage}_timing.rpt
  set out [open $file w]
  puts $out [format "worst slack  setup %.3f  hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach corner {slow fast} {
    puts $out [format "%-5s setup WS %8.3f  TNS %10.3f   hold WS %8.3f  TNS %10.3f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 3 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_skew -digits 3 >> $file
  report_unit_slack $stage
  puts "stage $stage: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns (see $file)"
}
