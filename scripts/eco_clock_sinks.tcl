source [file join [file dirname [info script]] .. flow backend.tcl]

# NEW CLOCK SINKS OF AN ECO
# The arrival of each new flip-flop's clock against its leaf's old sinks and
# against all registers of clk_core. The check fails where a new sink's
# arrival lies outside the span of the registers that the tree clocked
# before, so that the change widens no skew.
load_corners $::env(CHECK_STAGE)
load_tree_constraints
set build_dir [file dirname $::env(ECO_SINKS_REPORT)]
read_corner_spefs [extract_for_timing eco_clock_sinks]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { error "no clock arrival at [get_full_name $pin]" }
  return $value
}

# Register, leaf and the rest of the leaf report's lines
set sinks {}
set file [open $::env(ECO_LEAVES)]
gets $file header
if {![string match "register*leaf*" $header]} { error "$::env(ECO_LEAVES): no header" }
while {[gets $file line] >= 0} {
  if {[string match "new leaf buffer *" $line]} { continue }
  if {[llength $line] != 4} { error "$::env(ECO_LEAVES): unparsed line '$line'" }
  lappend sinks [lindex $line 0] [lindex $line 1]
}
close $file
if {![llength $sinks]} { error "$::env(ECO_LEAVES): no new sinks" }

set new_pins {}
foreach {register leaf} $sinks {
  set name [string map {\[ \\\[ \] \\\]} $register]
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1} { error "no clock pin of $register" }
  dict set new_pins $register $pin
}

set old {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  if {![dict exists $new_pins $name]} { lappend old [arrival $pin] }
}
set old [lsort -real $old]
set low [lindex $old 0]
set high [lindex $old end]
set sum 0.0
foreach value $old { set sum [expr {$sum + $value}] }
set mean [expr {$sum / [llength $old]}]

set out [open $::env(ECO_SINKS_REPORT) w]
puts $out [format "%-44s %-26s %9s %9s %10s" register leaf "arrival" "leaf mean" "from mean"]
set outside {}
set farthest 0.0
foreach {register leaf} $sinks {
  set value [arrival [dict get $new_pins $register]]
  set net [get_nets -quiet $leaf]
  set others {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {![dict exists $new_pins $cell] && [get_property $pin is_clock] ne "0"} {
      catch { lappend others [arrival $pin] }
    }
  }
  set leaf_mean [expr {[llength $others] ? [tcl::mathop::+ {*}$others] / [llength $others] : "-"}]
  if {$leaf_mean ne "-"} { set leaf_mean [format %.3f $leaf_mean] }
  puts $out [format "%-44s %-26s %9.3f %9s %10.3f" $register $leaf $value $leaf_mean [expr {$value - $mean}]]
  set farthest [expr {max($farthest, abs($value - $mean))}]
  if {$value < $low || $value > $high} { lappend outside $register }
}
puts $out ""
puts $out [format "clk_core registers before the change: %d, arrivals %.3f to %.3f ns, mean %.3f ns" \
  [llength $old] $low $high $mean]
puts $out [format "new sinks: %d, farthest %.3f ns from the mean" [dict size $new_pins] $farthest]
puts $out "Arrivals are the latest rising clock edges over both corners, extracted wires, propagated clocks."
close $out
if {[llength $outside]} {
  puts "NEW SINKS CHECK FAILED: outside the old registers' span: $outside"
  exit 1
}
puts "NEW SINKS CHECK PASSED: [dict size $new_pins] new sinks within the old registers' span"
