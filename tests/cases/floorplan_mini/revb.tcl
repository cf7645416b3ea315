# MINIATURE SECOND REVISION
source [file join [file dirname [info script]] outline.tcl]
set revision       mini_revb
set strip_height   $revb_strip
set utilization_band {0.54 0.58}
