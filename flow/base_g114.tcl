# SPEED GRADE 114, BASE OUTLINE
source [file join [file dirname [info script]] base.tcl]
set revision       base_g114
set after_settings {g114.tcl}
