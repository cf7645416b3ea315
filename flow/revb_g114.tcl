# SPEED GRADE 114, SECOND REVISION
source [file join [file dirname [info script]] revb.tcl]
set revision       revb_g114
set after_settings {g114.tcl}
