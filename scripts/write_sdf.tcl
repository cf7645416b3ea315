source [file join [file dirname [info script]] .. flow backend.tcl]

load_corners $::env(CHECK_STAGE)
load_tree_constraints
set build_dir [file dirname $::env(SDF_FILE)]
read_corner_spefs [extract_for_timing final]

# The fast corner, because a shift race through the clock tree shows there first
write_sdf -scene fast -divider . $::env(SDF_FILE)
