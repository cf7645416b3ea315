source [file join [file dirname [info script]] .. flow backend.tcl]

load_corners $::env(CHECK_STAGE)
load_tree_constraints
set build_dir [file dirname $::env(CLOCK_REPORT)]
read_corner_spefs [extract_for_timing clock_report]

# PORT REGISTERS
# The registers that the data ports of each interface reach in one step
set port_groups {
  clk_core {inputs {s_adc_* m_res_tready} outputs {m_res_*}}
  clk_reg  {inputs {reg_req reg_we reg_addr* reg_wdata*} outputs {reg_rdata* reg_ack}}
}

proc clock_pin_of {pin} {
  set inst [get_cells -of_objects $pin]
  foreach name {CLK A_CLK} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $clock_pin]} { return $clock_pin }
  }
  return {}
}

proc latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-9s %-8s %6s %9s %9s %9s %9s %11s" clock pins count "min(ns)" "mean(ns)" "max(ns)" "skew(ns)" "from mean"]
dict for {clock ports} $port_groups {
  set all {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend all [latency $pin]
  }
  if {[llength $all] == 0} { error "clock $clock reaches no register" }
  lassign [summary $all] low mean high
  puts $out [format "%-9s %-8s %6d %9.3f %9.3f %9.3f %9.3f %11s" $clock all [llength $all] $low $mean $high [expr {$high - $low}] -]

  set registers {}
  foreach pin [get_fanout -from [get_ports [dict get $ports inputs]] -endpoints_only -flat] {
    foreach clock_pin [clock_pin_of $pin] { dict set registers [get_full_name $clock_pin] $clock_pin }
  }
  foreach pin [get_fanin -to [get_ports [dict get $ports outputs]] -startpoints_only -flat] {
    foreach clock_pin [clock_pin_of $pin] { dict set registers [get_full_name $clock_pin] $clock_pin }
  }
  if {[dict size $registers] == 0} { error "no port registers found on $clock" }
  set values {}
  set farthest 0.0
  dict for {name pin} $registers {
    set value [latency $pin]
    lappend values $value
    set farthest [expr {max($farthest, abs($value - $mean))}]
  }
  lassign [summary $values] low port_mean high
  puts $out [format "%-9s %-8s %6d %9.3f %9.3f %9.3f %9.3f %11.3f" $clock ports [llength $values] $low $port_mean $high [expr {$high - $low}] $farthest]
}

# ENGINE AND MEMORIES
# Arrivals of the SRAMs, their wrappers' read registers and the transform
# engine, whose crossings are timed with the skew between them. A group that
# the netlist lacks (the operand registers before the speed grade) is shown
# as such.
set clock_groups {
  macros              {*.u_macro}                                       A_CLK
  "read registers"    {u_rec*.dout* u_buf*.dout* u_resp*.dout*}         CLK
  "operand registers" {u_fft_engine.operand_*_q* u_fft_engine.cos_q* u_fft_engine.sin_q*} CLK
  "engine, gated"     {u_fft_engine.*}                                  CLK
  butterfly           {u_fft_engine.u_butterfly.*}                      CLK
}
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set group_arrivals {}
puts $out ""
puts $out [format "%-19s %6s %9s %9s %9s" group count "min(ns)" "mean(ns)" "max(ns)"]
foreach {group patterns pin_name} $clock_groups {
  set values {}
  foreach cell [get_cells -quiet $patterns] {
    # flip-flops and memories only, so the clock gate's own pin stays out
    if {![dict exists $register_cells [get_full_name $cell]]} { continue }
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    if {[llength $pin]} { lappend values [latency $pin] }
  }
  if {[llength $values] == 0} {
    puts $out [format "%-19s %6d %9s %9s %9s" $group 0 - - -]
    continue
  }
  lassign [summary $values] low mean high
  dict set group_arrivals $group [list $low $mean $high]
  puts $out [format "%-19s %6d %9.3f %9.3f %9.3f" $group [llength $values] $low $mean $high]
}

# Each pair both ways: the later group's latest and earliest arrival less the
# other's earliest and latest
set pairs {
  "read registers" macros
  "read registers" "engine, gated"
  "read registers" "operand registers"
  "operand registers" butterfly
  "engine, gated" macros
}
puts $out ""
puts $out [format "%-40s %10s %10s %10s" "pair" "mean(ns)" "most(ns)" "least(ns)"]
foreach {first second} $pairs {
  if {![dict exists $group_arrivals $first] || ![dict exists $group_arrivals $second]} { continue }
  lassign [dict get $group_arrivals $first] low1 mean1 high1
  lassign [dict get $group_arrivals $second] low2 mean2 high2
  puts $out [format "%-40s %+10.3f %+10.3f %+10.3f" "$first after $second" \
    [expr {$mean1 - $mean2}] [expr {$high1 - $low2}] [expr {$low1 - $high2}]]
}

puts $out ""
puts $out "Arrivals are the latest rising clock edges over both corners, extracted wires, propagated clocks."
puts $out "'from mean' is the largest distance of a port register's arrival from the mean of all registers of its clock."
close $out
