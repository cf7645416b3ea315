proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# The parts of boxes outside cut that can hold a row of cells
proc carve {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend pieces $box
      continue
    }
    set mid_x0 [expr {max($x0, $cx0)}]
    set mid_x1 [expr {min($x1, $cx1)}]
    foreach piece [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
                        [list $mid_x0 $y0 $mid_x1 $cy0] [list $mid_x0 $cy1 $mid_x1 $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 - $px0 >= $::site_width && $py1 - $py0 >= $::row_height} { lappend pieces $piece }
    }
  }
  return $pieces
}

# DIE AND CORE
# Every revision has its die's lower-left corner at (0, 0). The second
# revision's die is the base's north part, so its coordinates read
# strip_height lower than the base's.
set die_box  [list 0.0 0.0 $die_width [expr {$die_height - $strip_height}]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set core_x0  [expr {$die_x0 + $core_margin_x}]
set core_y0  [expr {$die_y0 + $core_margin_y}]
set core_x1  [expr {$die_x1 - $core_margin_x}]
set core_y1  [expr {$die_y1 - $core_margin_y}]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]

# NOTCH
# The die stays a rectangle and the notch is blocked. Rows keep the core
# margin from the notch edges as from the die edges.
set notch_x0  [expr {$die_x1 - $notch_width}]
set notch_y0  [expr {$die_y1 - $notch_height}]
set notch_box [list $notch_x0 $notch_y0 $die_x1 $die_y1]
set row_notch_x0 [expr {$notch_x0 - $core_margin_x}]
set row_notch_y0 [expr {$notch_y0 - $core_margin_y}]
set core_cut_box [list $row_notch_x0 $row_notch_y0 $core_x1 $core_y1]
set notch_obstruction(lower) [list \
  [expr {$notch_x0 + $notch_obstruction_setback}] [expr {$notch_y0 + $notch_obstruction_setback}] \
  $die_x1 $die_y1]
set notch_obstruction(upper) [list \
  [expr {$notch_x0 - $core_margin_x / 2}] [expr {$notch_y0 - $core_margin_y / 2}] $die_x1 $die_y1]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) \
  - ($core_x1 - $row_notch_x0) * ($core_y1 - $row_notch_y0)}]

# MACRO ROWS
lassign $sram_size($sram_large) big_w big_h

# The record channel takes its share of the height between the rows in the
# base. The second revision loses the strip at the south edge and half of it
# from each channel.
set channel_base [snap_down [expr {($die_height - 2 * $core_margin_y - 4 * $big_h - $back_to_back_gap) / 2.0}] 0.01]
set record_channel_base [snap_down [expr {2 * $channel_base * $record_share}] 0.01]
set record_channel [expr {$record_channel_base - $strip_height / 2.0}]

set row_y(north) [expr {$core_y1 - $big_h}]
set row_y(upper) [expr {$row_y(north) - $record_channel - $big_h}]
set row_y(lower) [expr {$row_y(upper) - $back_to_back_gap - $big_h}]
set row_y(south) $core_y0

set table_h [lindex $sram_size($macro_master(u_twiddle)) 1]
set row_y(tables) [expr {$row_notch_y0 - $table_h}]
set row_x(tables) $row_notch_x0

set macro_plan {}
foreach {row facing instances} $macro_rows {
  set x [expr {[info exists row_x($row)] ? $row_x($row) : $core_x0}]
  foreach inst $instances {
    set master [expr {[info exists macro_master($inst)] ? $macro_master($inst) : $sram_large}]
    lassign $sram_size($master) w h
    lappend macro_plan [list $inst $master $orient_for_facing($facing) $facing \
      [snap $x $manufacturing_grid] [snap $row_y($row) $manufacturing_grid] $w $h]
    set x [expr {$x + $w + $macro_gap}]
  }
  set row_end($row) [expr {$x - $macro_gap}]
}

set macro_area 0.0
set keepout_boxes {}
foreach macro $macro_plan {
  lassign $macro inst master orient facing x y w h
  set macro_area [expr {$macro_area + $w * $h}]
  lappend keepout_boxes [grow [list $x $y [expr {$x + $w}] [expr {$y + $h}]] $macro_halo]
}
lappend keepout_boxes $notch_box

# REGIONS
# The front end takes the column west of the notch, beside the ADC pins, down
# past the tables, and the record channel. The engine spans the column below
# it and the area under the tables, next to the buffers' east end. The Jones
# unit stands on the south row's halo under the notch, and the output FIFO
# takes the southeast corner.
set band_x0      [expr {$row_end(north) + $macro_halo}]
set south_top    [expr {$row_y(south) + $big_h}]
set upper_top    [expr {$row_y(upper) + $big_h}]
set table_floor  [expr {$row_y(tables) - $macro_halo}]
set jones_floor  [expr {$south_top + $macro_halo}]
set jones_top    [expr {$jones_floor + $jones_depth}]
set front_end_floor [expr {$table_floor - $front_end_depth}]
set engine_floor [expr {$table_floor - $engine_depth}]
if {$jones_top > $engine_floor} {
  error "the Jones region ($jones_top) runs into the engine region ($engine_floor)"
}
if {$front_end_floor <= $engine_floor} {
  error "the front end region ($front_end_floor) reaches through the engine region ($engine_floor)"
}

# Rows in the middle of the record channel stay free for the logic that
# feeds several wrappers and for repeaters.
set channel_y0   [expr {$upper_top + $macro_halo}]
set channel_y1   [expr {$row_y(north) - $macro_halo}]
set free_y0      [expr {$core_y0 + [snap [expr {($channel_y0 + $channel_y1 - $free_rows * $row_height) / 2 \
  - $core_y0}] $row_height]}]
set free_y1      [expr {$free_y0 + $free_rows * $row_height}]

set region_box(front_end) [list \
  [list $band_x0 $front_end_floor $row_notch_x0 $core_y1] \
  [list $core_x0 $free_y1 $band_x0 $channel_y1] \
  [list $core_x0 $channel_y0 $band_x0 $free_y0]]
set region_box(engine) [list \
  [list $band_x0 $engine_floor $row_notch_x0 $front_end_floor] \
  [list $row_notch_x0 $engine_floor $core_x1 $table_floor]]
set region_box(jones)     [list [list $row_notch_x0 $jones_floor $core_x1 $jones_top]]
set region_box(out_fifo)  [list [list [expr {$row_end(south) + $macro_halo}] $core_y0 $core_x1 $jones_floor]]

# WRAPPER STRIPS
# A strip starts at the first whole row beyond its macro's halo, on the pin
# side, and reaches half the gap towards each neighbour in the row, so that
# the strips of a row meet. The unit regions give way to the strips.
set strip_plan {}
foreach macro $macro_plan {
  lassign $macro inst master orient facing x y w h
  set rows [expr {[dict exists $strip_rows_of $inst] ? [dict get $strip_rows_of $inst] : $strip_rows}]
  set x0 $x
  set x1 [expr {$x + $w}]
  foreach other $macro_plan {
    lassign $other - - - - other_x other_y other_w
    if {$other_y != $y} { continue }
    if {abs($other_x + $other_w + $macro_gap - $x) < 1e-6} { set x0 [expr {$x - $macro_gap / 2}] }
    if {abs($x + $w + $macro_gap - $other_x) < 1e-6} { set x1 [expr {$x + $w + $macro_gap / 2}] }
  }
  set x0 [snap $x0 $manufacturing_grid]
  set x1 [snap $x1 $manufacturing_grid]
  if {$facing eq "south"} {
    set y1 [expr {$core_y0 + [snap_down [expr {$y - $macro_halo - $core_y0}] $row_height]}]
    set y0 [expr {$y1 - $rows * $row_height}]
  } else {
    set y0 [expr {$core_y0 + [snap_up [expr {$y + $h + $macro_halo - $core_y0}] $row_height]}]
    set y1 [expr {$y0 + $rows * $row_height}]
  }
  set strip [list $x0 $y0 $x1 $y1]
  lappend strip_plan [list $inst $rows $strip]
  foreach name [array names region_box] {
    set region_box($name) [carve $region_box($name) $strip]
  }
}

set region_plan {}
foreach strip $strip_plan {
  lassign $strip inst rows box
  lappend region_plan [list $inst [list $inst] [list $box]]
}
foreach {name units} $regions {
  lappend region_plan [list $name $units $region_box($name)]
}

# PINS
# The west windows come from the base outline and the second revision's
# strip, in the base's coordinates, and are moved down by strip_height into
# this revision's. A kept pin thus stands exactly strip_height lower in the
# second revision than in the base.
set base_north_y [expr {$die_height - $core_margin_y - $big_h}]
set base_upper_top [expr {$base_north_y - $record_channel_base}]
set base_lower_y [expr {$base_upper_top - 2 * $big_h - $back_to_back_gap}]
set revb_south_top [expr {$revb_strip + $core_margin_y + $big_h}]
set kept_y0 [expr {$revb_strip - $strip_height}]  ;# south edge of the part that both revisions keep

set pin_window(notch) [list [expr {$notch_y0 + $pin_clearance}] [expr {$die_y1 - $pin_clearance}]]
set pin_window(register) [list \
  [expr {$base_upper_top + $revb_strip / 2.0 + $pin_clearance - $strip_height}] \
  [expr {$base_north_y - $pin_clearance - $strip_height}]]
set pin_window(test) [list \
  [expr {$revb_south_top + $pin_clearance - $strip_height}] \
  [expr {$base_lower_y - $pin_clearance - $strip_height}]]
set pin_window(south) [list \
  [expr {$row_end(south) + $macro_halo}] [expr {$core_x1 - $pin_clearance}]]

set pin_plan {}
foreach {group edge layer ports} $pin_groups {
  set bits {}
  foreach {port width} $ports {
    if {$width == 1} {
      lappend bits $port
    } else {
      for {set i 0} {$i < $width} {incr i} { lappend bits "$port\[$i\]" }
    }
  }
  set window [expr {[info exists pin_window($group)] ? $pin_window($group) : $pin_window($edge)}]
  lassign $window lo hi
  set track [expr {$edge eq "south" ? $track_pitch_x : $track_pitch_y}]
  set count [llength $bits]
  set step [expr {min($pin_pitch_max, int(floor(($hi - $lo) / max(1, $count - 1) / $track)))}]
  if {$step < 2} {
    error "pin group $group: $count pins do not fit $lo..$hi"
  }
  set pitch [expr {$step * $track}]
  set first [snap [expr {($lo + $hi) / 2.0 - ($count - 1) * $pitch / 2.0}] $track]
  set half [expr {$pin_width / 2.0}]
  set position $first
  foreach bit $bits {
    set c [snap $position $track]
    switch $edge {
      west  { set box [list $die_x0 [expr {$c - $half}] [expr {$die_x0 + $pin_length}] [expr {$c + $half}]] }
      notch { set box [list [expr {$notch_x0 - $pin_length}] [expr {$c - $half}] $notch_x0 [expr {$c + $half}]] }
      south { set box [list [expr {$c - $half}] $die_y0 [expr {$c + $half}] [expr {$die_y0 + $pin_length}]] }
    }
    lappend pin_plan [list $bit $group $edge $layer {*}$box]
    set position [expr {$position + $pitch}]
  }
}
