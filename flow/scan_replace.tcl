source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn

set block [block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP TO SCAN TWINS
# The twins have two more pins, so each flop is made anew under its own name
# and takes over the old one's nets, place and region.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} { continue }
  set twin [$db findMaster [dict get $scan_twins $master]]
  set name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $inst }
  if {$status ni {NONE UNPLACED}} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr left }
}
puts "scan replacement: $swapped flip-flops swapped, $left left"
if {$left > 0} {
  error "$left flip-flops have no scan twin"
}
check_supplies

save_stage 3_scan_replace
