source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_replace
load_constraints 1
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# TIMING-DRIVEN GLOBAL PLACEMENT
# The placer keeps the netlist as it is, and the repairs below count their
# own cells.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -overflow 0.03

# DESIGN RULES
# Synthesis leaves slew, load and fanout to the layout (the reset and scan
# enable nets reach thousands of pins), so they are repaired before the
# timing means anything.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
settle_into_regions

# TIMING
estimate_parasitics -placement
report_worst_paths 4_global_place

global_connect
check_supplies

save_stage 4_global_place
