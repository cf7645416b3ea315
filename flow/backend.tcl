source [file join [file dirname [info script]] common.tcl]

set cell_lib_fast  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell   sg13g2_antennanp
set rc_rules       $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Options that only the router's own tool takes
source $::env(PNR_TOOL_HOOKS)

# Hold into the SRAMs' inputs needs about 0.1 ns more than the Liberty
# views ask for, so every hold repair keeps that much in hand.
set hold_margin    0.10
set setup_margin   0.05
# ECO design-rule margins, percent of each limit, for the wires the
# flow's extraction reads lighter than the sign-off's
set eco_slew_margin 20
set eco_cap_margin  20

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
# The extraction does not reach the timer by itself: until its SPEF is read
# back, timing and repairs see the routed nets without wires. The sign-off
# command extracts once with the kit's rules and times every corner on
# that, so both corners read the same file here too.
proc extract_for_timing {name} {
  global build_dir rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/$name.spef
  return $build_dir/$name.spef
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
proc add_shift_mode {spef} {
  global cell_lib_slow cell_lib_fast sram_dir sram_masters sram_corner sdc_file
  read_spef -name extracted $spef
  read_sdc -mode shift [string map {_func.sdc _shift.sdc} $sdc_file]
  foreach corner {slow fast} {
    set libraries [expr {$corner eq "slow" ? $cell_lib_slow : $cell_lib_fast}]
    foreach master $sram_masters {
      lappend libraries $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    define_scene shift_$corner -mode shift -liberty $libraries -spef extracted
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
