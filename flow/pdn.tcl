source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Metal1 rails, Metal5 straps over the rows, TopMetal1 straps as the block's
# supply pins. TopMetal2 stays free for the top level. Metal5 runs along the
# rows here, so it reaches only the rails under it, and the TopMetal1 straps
# drop stacked vias to every rail they cross.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
  -offset $strap5_offset -spacing $strap5_spacing
add_pdn_stripe -grid core -layer $supply_pin_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 Metal5]
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]
add_pdn_connect -grid core -layers [list Metal5 $supply_pin_layer]

# MACRO GRID
# The SRAMs' supply pins run upright on Metal4, out of reach of the core
# grid, so Metal5 straps cross each macro.
# The rail on the edge of the rows beside a macro reaches half its width into
# the macro's halo, and the core grid puts no via on a rail that touches this
# grid's halo. So this halo is half a rail narrower; at the full halo the
# second revision's VSS rail under the lower row was left floating.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo [expr {$macro_halo - $rail_width / 2}] \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width -pitch [expr {$strap5_pitch / 2}] \
  -offset $strap5_offset -spacing $strap5_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]

pdngen
check_supplies

save_stage 2_pdn
