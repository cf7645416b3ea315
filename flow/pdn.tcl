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

# POWER GRID RELIEF
# The rails lie under the Metal5 straps along their whole length, and the
# grid joined each such pair by a single via stack as long as the strap. Its
# Metal2 and Metal4 landings close every vertical track across that row edge,
# which left the channels 0.2 vertical tracks a gcell edge and overflowed 42,000
# edges. Each long stack is replaced by short ones of 10 cuts at a pitch of
# 30.24 um (63 sites), which still carry far more than the rails draw.
set relief_cuts  10
set relief_pitch [um 30.24]
set short_vias {}
set relieved 0
set placed 0
foreach name [list $power_net $ground_net] {
  foreach swire [[[block] findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getDX] <= [um 20.0] || [$sbox getDY] >= [um 1.0]} { continue }
      set long [$sbox getBlockVia]
      set level [lindex [split [$long getName] _] 0]_[lindex [split [$long getName] _] 1]
      if {![dict exists $short_vias $level]} {
        set params [$long getViaParams]
        $params setNumCutCols $relief_cuts
        set via [odb::dbVia_create [block] ${level}_relief]
        $via setViaGenerateRule [$long getViaGenerateRule]
        $via setViaParams $params
        dict set short_vias $level $via
      }
      set via [dict get $short_vias $level]
      set half [expr {[[$via getBBox] getDX] / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set shape [$sbox getWireShapeType]
      set x0 [$sbox xMin]
      set x1 [$sbox xMax]
      odb::dbSBox_destroy $sbox
      incr relieved
      for {set x [expr {$x0 + $half}]} {$x + $half <= $x1} {incr x $relief_pitch} {
        odb::dbSBox_create $swire $via $x $y $shape
        incr placed
      }
    }
  }
}
puts "power grid: $relieved row-long via stacks replaced by $placed short ones"

# Over the SRAMs only Metal5 runs east to west, and the macro grid's straps,
# a pair every 18.9 um, took 28% of it. The router left 474 shorts over the
# macros and named those straps as the cure. Every other pair goes, with the
# vias that fed it, which leaves a pair every 37.8 um as over the rows.
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set straps {}
foreach name [list $power_net $ground_net] {
  foreach swire [[[block] findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5" || [$sbox getDY] != [um $strap5_width]} {
        continue
      }
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set index 0
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && $y > $y0 && $y < $y1} {
          dict lappend straps $index [list $y $sbox $swire]
        }
        incr index
      }
    }
  }
}
set thinned 0
set unfed 0
dict for {index found} $straps {
  set order 0
  foreach strap [lsort -integer -index 0 $found] {
    lassign $strap y sbox swire
    if {($order / 2) % 2 == 1} {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      odb::dbSBox_destroy $sbox
      incr thinned
      foreach via [$swire getWires] {
        if {![$via isVia]} { continue }
        set vx [expr {([$via xMin] + [$via xMax]) / 2}]
        set vy [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$vx >= [lindex $box 0] && $vx <= [lindex $box 2] && $vy >= [lindex $box 1] && $vy <= [lindex $box 3]} {
          odb::dbSBox_destroy $via
          incr unfed
        }
      }
    }
    incr order
  }
}
puts "power grid: $thinned macro straps and their $unfed vias removed"
foreach name [list $power_net $ground_net] {
  check_power_grid -net $name -error_file $build_dir/reports/2_grid_$name.rpt
}

check_supplies

save_stage 2_pdn
