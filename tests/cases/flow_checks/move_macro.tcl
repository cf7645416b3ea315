source flow/common.tcl

load_stage 1_floorplan

set fault $::env(FLOW_FAULT)
set inst [find_macro [dict get {
  off_grid     u_twiddle
  notch        u_taper
  overlap      u_rec1
  outside_core u_rec0
  turned       u_rec3
} $fault]]
# The floorplan fixes its macros, and a fixed one can be neither moved nor turned
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
switch $fault {
  off_grid     { $inst setLocation [expr {$x + [um 0.002]}] $y }
  notch        { $inst setLocation $x [expr {$y + [um 100.0]}] }
  overlap      { $inst setLocation [expr {$x - [um 10.0]}] $y }
  outside_core { $inst setLocation [um 2.0] $y }
  turned       { $inst setOrient R0 }
}
$inst setPlacementStatus FIRM
puts "fault $fault: [$inst getName] now [$inst getOrient] at [$inst getLocation]"

save_stage 1_floorplan
