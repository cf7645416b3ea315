# SECOND REVISION
# Same netlist and north part; the die starts above the removed south strip,
# so every kept coordinate reads as in the base.
source [file join [file dirname [info script]] base.tcl]
set revision       revb
set strip_height   $revb_strip

# the same cells in a smaller core
set utilization_band {0.54 0.58}
