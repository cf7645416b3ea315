source [file join [file dirname [info script]] backend.tcl]

set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work
set step      $::env(VIEW_STEP)
set view_mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
file mkdir $work_dir

# CORNERS
set cell_lib(slow) $cell_lib_slow
set cell_lib(typ)  $cell_lib_typ
set cell_lib(fast) $cell_lib_fast

# The abstract session loads no timing libraries. The constraints of a mode
# are written with every corner loaded, so that the port budgets' reference
# register is the one nearest the mean arrival at each corner. A timing model
# is written in a session of its own corner, because with several corners
# loaded the fast model gets the slow corner's clock-to-output.
switch $step {
  abstract    { set session_corners {} }
  constraints { set session_corners {slow typ fast} }
  model       { set session_corners [list $view_corner] }
  default {
    puts "views: no step $step, only abstract, constraints and model"
    exit 1
  }
}
foreach corner $session_corners {
  if {![info exists cell_lib($corner)]} {
    puts "views: no corner $corner, only [lsort [array names cell_lib]]"
    exit 1
  }
}
if {$step ne "abstract" && $view_mode ni {func shift}} {
  puts "views: no mode '$view_mode', only func and shift"
  exit 1
}

# LIBRARIES
if {[llength $session_corners]} {
  define_corners {*}$session_corners
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach corner $session_corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
}
read_db $build_dir/final.odb
tool_settings

# FRAME
# The abstract, the GDS and the DEF share one frame, with the block's
# lower-left corner at (0, 0) and no ORIGIN in the abstract. A die that
# starts elsewhere would place the block off by that much in a tool that
# reads the abstract without ORIGIN.
set dbu [[block] getDbUnitsPerMicron]
set die [[block] getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  puts [format "views: the die starts at (%.3f, %.3f), and the views need it at (0, 0)" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}]]
  exit 1
}

if {$step eq "abstract"} {
  # ABSTRACT
  # The writer closes each layer that the block uses over the whole bounding
  # box. Those layers are closed over the L alone here, and the L is given
  # as the outline on the OVERLAP layer, so the notch is free on every layer.
  # Layers above the supply pins are the top's and stay open.
  write_abstract_lef -bloat_occupied_layers $work_dir/$design_top.bloated.lef
  set pin_level [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel]
  set width  [$die xMax]
  set height [$die yMax]
  set notch_x0 [expr {$width - round($notch_width * $dbu)}]
  set notch_y0 [expr {$height - round($notch_height * $dbu)}]
  set outline {}
  foreach box [list [list 0 0 $width $notch_y0] [list 0 $notch_y0 $notch_x0 $height]] {
    lappend outline [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap v $box {expr {double($v) / $dbu}}]]
  }

  set file [open $work_dir/$design_top.bloated.lef]
  set lines [split [read $file] \n]
  close $file
  set abstract {}
  set layers {}
  set inside 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
      continue
    }
    if {$inside} {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level > 0 && $level <= $pin_level} { lappend layers $layer }
      } elseif {[regexp {^\s*END\s*$} $line]} {
        set inside 0
        lappend abstract "  OBS" "    LAYER OVERLAP ;" {*}$outline
        foreach layer $layers {
          lappend abstract "    LAYER $layer ;" {*}$outline
        }
        lappend abstract "  END"
      } elseif {![regexp {^\s*RECT\s} $line]} {
        puts "views: unexpected line in the writer's obstructions: [string trim $line]"
        exit 1
      }
      continue
    }
    lappend abstract $line
  }
  if {![llength $layers]} {
    puts "views: the writer's abstract has no obstructed layer"
    exit 1
  }
  set file [open $views_dir/$design_top.lef w]
  puts -nonewline $file [join $abstract \n]
  close $file

  # NETLISTS
  # The SPICE netlist for the top's LVS is finished by flow/netlist_spice.py,
  # which leaves out the cells without devices and refers to the kit's
  # netlists instead of copying them.
  write_verilog -remove_cells $fill_cells $views_dir/$design_top.v
  set masters [list $kit_dir/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
  foreach master $sram_masters {
    lappend masters $sram_dir/cdl/$master.cdl
  }
  write_cdl -include_fillers -masters $masters $work_dir/$design_top.written.cdl

  # PARASITICS
  set build_dir $work_dir
  set extracted {}
  dict for {corner spef} [extract_for_timing $design_top] {
    file rename -force $spef $views_dir/${design_top}_$corner.spef
    lappend extracted $corner
  }

  puts "views: abstract with the L outline over [llength $layers] layers, netlists and parasitics at [join $extracted {, }] written"
  exit 0
}

if {$step eq "constraints"} {
  # CONSTRAINTS
  # The project's SDC works out the port budgets' reference register as it is
  # read, with the tree built and the extracted wires, and write_sdc leaves
  # plain commands with that register as -reference_pin.
  foreach corner $session_corners {
    read_spef -corner $corner $views_dir/${design_top}_$corner.spef
  }
  set sdc_file [string map [list _func.sdc _$view_mode.sdc] $sdc_file]
  load_tree_constraints
  write_sdc $work_dir/${design_top}_$view_mode.written.sdc

  # With several corners loaded, write_sdc names the slow corner's library in
  # set_driving_cell, and a timer that has loaded another corner's library
  # stops there. Without the name the cell is found in the library loaded.
  set file [open $work_dir/${design_top}_$view_mode.written.sdc]
  set text [read $file]
  close $file
  set named [regsub -all -line {^(set_driving_cell\M[^\n]*?) -library [^ \n]+ } $text {\1 } text]
  set written $views_dir/${design_top}_$view_mode.sdc
  set file [open $written w]
  puts -nonewline $file $text
  close $file
  puts "views: $view_mode constraints written, the library name taken out of $named set_driving_cell lines"

  # MODEL CONSTRAINTS
  # The timing model would count the SDC's driving cell into every arc from
  # an input, and the top drives the ports with its own cells, so the models
  # are written from the delivered SDC without set_driving_cell. They then
  # count the port checks from the same reference register as the SDC.
  set model_sdc [open $work_dir/${design_top}_${view_mode}_model.sdc w]
  set command ""
  set dropped 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $line]} { continue }
    if {[regexp {^\s*set_driving_cell\M} $command]} {
      incr dropped
    } else {
      puts -nonewline $model_sdc $command
    }
    set command ""
  }
  close $model_sdc
  if {[string trim $command] ne "" || $dropped == 0} {
    puts "views: $written ends inside a command or has no set_driving_cell"
    exit 1
  }
  set references {}
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  if {![dict size $references]} {
    puts "views: no -reference_pin in $written"
    exit 1
  }
  dict for {clock pins} $references {
    puts "views: $view_mode port budgets of $clock count from [join [dict keys $pins] {, }]"
  }
  foreach corner $session_corners {
    set arrivals [lmap clock [dict keys $references] {
      format "%s %.3f ns" $clock [mean_clock_arrival $clock $corner]
    }]
    puts [format "views: %s constraints at %s, setup %.3f ns, hold %.3f ns, mean clock arrival %s" $view_mode $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [join $arrivals {, }]]
  }
  exit 0
}

# TIMING MODEL
# Parasitics ahead of the constraints, as sign-off reads them
read_spef $views_dir/${design_top}_$view_corner.spef
set sdc_file $work_dir/${design_top}_${view_mode}_model.sdc

# The first timing update prints the estimator's notes, and check_setup would
# take them in as faults, so the timer is brought up ahead of the constraints
sta::worst_slack -max
load_tree_constraints
set library [expr {$view_mode eq "func" ? "${design_top}_$view_corner" : "${design_top}_${view_mode}_$view_corner"}]
puts [format "views: %s model at %s, setup %.3f ns, hold %.3f ns" $view_mode $view_corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -scene $view_corner -library_name $library -cell_name $design_top $views_dir/$library.lib
