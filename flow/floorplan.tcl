source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $design_top
load_constraints

set block [block]
set tech [ord::get_db_tech]

# DIE, CORE AND ROWS
initialize_floorplan -die_area $die_box -core_area $core_box -site $site_name

# Rows stop short of the notch by the core margin.
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y < [um $row_notch_y0]} { continue }
  set site [$row getSite]
  set sites [expr {([um $row_notch_x0] - $x) / [$row getSpacing]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# MACROS
foreach macro $macro_plan {
  lassign $macro wrapper master orient facing x y
  set inst [find_macro $wrapper]
  if {[[$inst getMaster] getName] ne $master} {
    error "$wrapper holds [[$inst getMaster] getName], planned $master"
  }
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# KEEP-OUTS
foreach box $keepout_boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [um [expr {max($x0, $die_x0)}]] [um [expr {max($y0, $die_y0)}]] \
    [um [expr {min($x1, $die_x1)}]] [um [expr {min($y1, $die_y1)}]]
}

# The ADC capture block sits in the notch, so no layer may route there.
foreach part {lower upper} {
  lassign $notch_obstruction($part) x0 y0 x1 y1
  foreach layer [set obstruction_layers_$part] {
    odb::dbObstruction_create $block [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
  }
}

# PINS
foreach pin $pin_plan {
  lassign $pin port group edge layer x0 y0 x1 y1
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port of pin group $group is not in the netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
  $bpin setPlacementStatus FIRM
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# REGIONS
check_strips
foreach region_entry $region_plan {
  lassign $region_entry name units boxes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  }
  set region_group($name) [odb::dbGroup_create $region $name]
}
set owner [region_members]
set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $owner $name]} {
    set region [dict get $owner $name]
    $region_group($region) addInst $inst
    dict incr members $region
  }
}
dict for {region count} $members {
  puts "region $region: $count cells"
}

check_macros
save_stage 1_floorplan
