# SECOND REVISION
# Same netlist and north part, in a frame of its own with the die's
# lower-left corner at (0, 0). Every kept coordinate reads strip_height lower
# than in the base.
source [file join [file dirname [info script]] base.tcl]
set revision       revb
set strip_height   $revb_strip

# the same cells in a smaller core
set utilization_band {0.54 0.58}
