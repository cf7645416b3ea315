source [file join [file dirname [info script]] backend.tcl]

# One mode at one corner in a session of its own, on the last stage's
# extraction, as sign-off times it
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set stage  $::env(REPORT_STAGE)
set cell_lib(slow) $cell_lib_slow
set cell_lib(typ)  $cell_lib_typ
set cell_lib(fast) $cell_lib_fast
set spef(slow) $build_dir/$stage.slow.spef
set spef(typ)  $build_dir/$stage.spef
set spef(fast) $build_dir/$stage.fast.spef

define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty -corner $corner $cell_lib($corner)
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $build_dir/$stage.odb
tool_settings

# Parasitics ahead of the constraints, so that the port budgets count from
# the extracted arrivals
read_spef $spef($corner)
set sdc_file [string map [list _func.sdc _$mode.sdc] $sdc_file]
load_tree_constraints

# WORST PATHS
set out [open $::env(REPORT_FILE) w]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    flow_fail "no $check paths in $mode at $corner" {}
  }
  foreach end $ends {
    puts $out [join [list $mode $corner $check [format %.3f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
  }
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
  > [file rootname $::env(REPORT_FILE)].rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
  >> [file rootname $::env(REPORT_FILE)].rpt
puts [format "timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
