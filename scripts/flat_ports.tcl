# Every message of a loading step is kept, and an error ends the session.
# with_output_to_variable would swallow the error.
namespace eval flat {
  variable messages {}
  variable lifted {}
  variable dropped {}
}
proc load_step {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} problem]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    puts "flat: $problem"
    exit 1
  }
  lappend ::flat::messages {*}[lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
}

# LIBRARIES AND NETLIST
foreach library $::env(FLAT_LIBERTY) {
  load_step [list read_liberty $library]
}
load_step [list read_verilog $::env(FLAT_NETLIST)]
load_step [list link_design $::env(FLAT_TOP)]

# SDC COMMANDS LEFT OUT
# The timing model holds plain setup and hold arcs, and its writer leaves out
# every exception with -to or -through. Exceptions that name a port are
# therefore listed and not applied, so that both sides time the same checks.
# The others go on as a list of words, because the timer reads each caller's
# command back as a Tcl list.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command flat_$command
  proc $command {args} [string map [list COMMAND $command] {
    set ports {}
    foreach word $args {
      foreach object $word {
        if {[string match {_*_p_Port} $object]} { lappend ports [get_full_name $object] }
      }
    }
    if {[llength $ports]} {
      lappend ::flat::lifted [list COMMAND $ports]
      return
    }
    uplevel 1 [linsert $args 0 flat_COMMAND]
  }]
}

# The models are written without the SDC's driving cells, since the top drives
# the ports. The input delays enter no figure here, and an input delay with a
# reference pin can't be replaced later without risk of a crash.
foreach command {set_driving_cell set_input_delay} {
  rename $command flat_$command
  proc $command {args} [string map [list COMMAND $command] {
    dict incr ::flat::dropped COMMAND
  }]
}

# CONSTRAINTS
# The output budgets are left at the ideal clock edge, because no figure here
# depends on them.
set ::clock_tree_built 0
load_step {read_sdc $::env(FLAT_SDC)}
set_propagated_clock [all_clocks]

# The models' tables are read at zero slew and zero load beyond their own
# pins. Both are set before the parasitics, because a set_load given after
# read_spef was seen to leave the SDC's load on the reduced nets.
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
load_step {read_spef $::env(FLAT_SPEF)}

set out [open $::env(FLAT_RESULT) w]
foreach line $::flat::messages {
  puts $out "message $line"
}
dict for {command count} $::flat::dropped {
  puts $out "dropped $command $count"
}
foreach entry $::flat::lifted {
  lassign $entry command ports
  puts $out "lifted $command [join $ports { }]"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $out "port $name clock"
  } else {
    puts $out "port $name [get_property $port direction]"
  }
}

# INPUT CHECKS
# With the input at time zero the setup figure is data arrival minus capture
# latency plus setup time, and the hold figure is capture latency plus hold
# time minus data arrival, the worst over the endpoints of each clock edge.
# Every input is launched by the capturing clock itself, because paths
# between clk_core and clk_reg, which share no period, were reported at a
# capture edge near 1,000 ns.
proc input_checks {out port clock} {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach transition {rise fall} {
      foreach side {max min} {
        set best ""
        foreach end [find_timing_paths -${transition}_from $port -${edge}_to $clock -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set endpoint [get_full_name [$end pin]]
          if {![$end is_check] && ![$end is_gated_clock] && ![$end is_data_check]} {
            set kind [expr {[$end is_output_delay] ? "through" : [$end is_path_delay] ? "path_delay" : "other"}]
            puts $out "uncovered $name $kind $endpoint"
            continue
          }
          set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$side eq "max"} {
            set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
          }
          if {$best eq "" || $value > [lindex $best 0]} {
            set best [list $value $endpoint]
          }
        }
        if {$best ne ""} {
          lassign $best value endpoint
          set kind [expr {$side eq "max" ? "setup" : "hold"}]
          puts $out [format "arc %s %s %s %s %s %.6f %s" $name $kind [get_name $clock] $edge $transition \
                       [expr {$value * 1e9}] $endpoint]
        }
      }
    }
  }
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
foreach clock [all_clocks] {
  flat_set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    input_checks $out $port $clock
  }
}

# CLOCK TO OUTPUT
# The models hold these arcs without derate, because a top derates the
# block's instance as it does its own cells, so they are timed with the
# derates off.
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    lassign [$clock waveform] rise_time fall_time
    foreach edge {rise fall} {
      set edge_time [expr {$edge eq "rise" ? $rise_time : $fall_time}]
      foreach transition {rise fall} {
        foreach side {max min} {
          set ends [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            set value [expr {[$end data_arrival_time] - $edge_time}]
            set startpoint [get_full_name [[[$end path] start_path] pin]]
            puts $out [format "arc %s %s %s %s %s %.6f %s" $name $side [get_name $clock] $edge $transition \
                         [expr {$value * 1e9}] $startpoint]
          }
        }
      }
    }
  }
}

puts $out "end"
close $out
