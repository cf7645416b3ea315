source [file join [file dirname [info script]] .. flow backend.tcl]

# WORST PATHS THROUGH AN ECO'S NEW LOGIC
# One mode at one corner in a session of its own, on the last stage's
# extraction. The new logic is every cell that the start database lacks.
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
read_spef $spef($corner)
set sdc_file [string map [list _func.sdc _$mode.sdc] $sdc_file]
load_tree_constraints

set start {}
set file [open $build_dir/start_cells.txt]
while {[gets $file line] >= 0} { dict set start $line 1 }
close $file
set new {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start [$inst getName]] || $master in $fill_cells} { continue }
  lappend new [$inst getName]
}
if {![llength $new]} { flow_fail "no new cells against the start" {} }
set cells [get_cells $new]
if {[llength $cells] != [llength $new]} {
  flow_fail "[llength $new] new cells, [llength $cells] found by timing" {}
}

set out [open $::env(REPORT_FILE) w]
set rpt [open [file rootname $::env(REPORT_FILE)].rpt w]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -through $cells -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { flow_fail "no $check path through the new logic in $mode at $corner" {} }
  set path [lindex $paths 0]
  puts $out [join [list $mode $corner $check [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  close $rpt
  report_checks -path_delay $side -through $cells -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 >> [file rootname $::env(REPORT_FILE)].rpt
  set rpt [open [file rootname $::env(REPORT_FILE)].rpt a]
}
close $rpt
close $out
puts "eco paths $mode $corner: [llength $new] new cells"
