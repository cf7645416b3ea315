source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

set block [block]
set twins [dict values $scan_twins]
set band [um 20.0]

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A first synchronizer stage by name, or by a D input that another clock's
# flip-flop drives.
proc first_stage {inst clock} {
  if {[is_sync_first_stage [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach term [$net getITerms] {
    set driver [$term getInst]
    if {[$term isOutputSignal] && [is_flop $driver]} {
      set other [clock_source [$driver findITerm CLK]]
      if {$other ne "" && $other ne $clock} { return 1 }
    }
  }
  return 0
}

# FLIP-FLOPS BY CLOCK
set chains_of {}
foreach {chain clock} $scan_chains {
  dict lappend chains_of $clock $chain
}
foreach clock [dict keys $chains_of] { set flops($clock) {} }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} { continue }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "[$inst getName]: clock '$clock' has no scan chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y [first_stage $inst $clock]]
}

# ORDER BY LOCATION
# Each clock's flip-flops are cut into stripes of equal count from west to
# east, one stripe a chain, and each stripe is walked in a snake of bands.
set order {}
foreach clock [dict keys $chains_of] {
  set chains [dict get $chains_of $clock]
  set all [lsort -integer -index 1 $flops($clock)]
  set start 0
  set left [llength $chains]
  foreach chain $chains {
    set size [expr {([llength $all] - $start) / $left}]
    incr left -1
    set keyed {}
    foreach flop [lrange $all $start [expr {$start + $size - 1}]] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    incr start $size
    set walk {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend walk [lindex $item 2]
    }

    # No chain may end on a first synchronizer stage: swap it with the
    # nearest flip-flop inward that is none.
    foreach index [list 0 [expr {[llength $walk] - 1}]] step {1 -1} {
      if {![lindex $walk $index 3]} { continue }
      set swap [expr {$index + $step}]
      while {[lindex $walk $swap 3]} { incr swap $step }
      set first [lindex $walk $index]
      lset walk $index [lindex $walk $swap]
      lset walk $swap $first
    }
    dict set order $chain $walk
  }
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set log [open $build_dir/reports/scan_chains.rpt w]
puts $log [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
dict for {chain walk} $order {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  foreach flop $walk {
    set inst [lindex $flop 0]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $scan_enable} {
      if {[$sce getNet] ne "NULL"} { $sce disconnect }
      $sce connect $scan_enable
    }
    set previous [q_net $inst]
  }

  # The RTL ties scan_out low; its tie cell goes once the port is taken over.
  set tied [$port_out getNet]
  $port_out disconnect
  $port_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers 0
    foreach term [$tied getITerms] {
      if {![$term isOutputSignal]} { incr readers }
    }
    if {$readers == 0} {
      foreach term [$tied getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $tied
    }
  }
  puts $log [format "%-6s %-9s %7d  %-40s %s" $chain [dict get $scan_chains $chain] [llength $walk] \
    [[lindex $walk 0 0] getName] [[lindex $walk end 0] getName]]
}
close $log

set lengths {}
dict for {chain walk} $order { lappend lengths [llength $walk] }
puts "scan chains: [join $lengths { }] flip-flops"

save_stage 5_scan_stitch
