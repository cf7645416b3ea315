source [file join [file dirname [info script]] .. flow backend.tcl]

load_corners $::env(CHECK_STAGE)
load_tree_constraints
extract_parasitics -ext_model_file $rc_rules

# The fast corner, because a shift race through the clock tree shows there first
write_sdf -scene fast -divider . $::env(SDF_FILE)
