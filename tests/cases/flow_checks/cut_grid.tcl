source flow/common.tcl

load_stage 2_pdn

# Every via of the VDD grid goes, and with them the TopMetal1 straps, which
# leaves the rails and straps of VDD in pieces
set removed 0
foreach swire [[[block] findNet $power_net] getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {[$box isVia] || ($layer ne "NULL" && [$layer getName] eq $supply_pin_layer)} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "fault: $removed shapes of $power_net removed"

save_stage 2_pdn
