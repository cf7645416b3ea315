source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_BUILD)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $build_dir/6_detail_place.def

# Supply wires would hide the cells; the image stays small at 1000 pixels.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/place.png
