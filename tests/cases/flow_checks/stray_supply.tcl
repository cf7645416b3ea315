source flow/common.tcl

load_stage 2_pdn

# The first standard cell's VDD pin goes onto a net of its own, which
# global_connect leaves alone because the pin is already connected
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} { break }
}
set stray [odb::dbNet_create [block] VDD_stray]
$stray setSpecial
$stray setSigType POWER
[$inst findITerm VDD] connect $stray
puts "fault: [$inst getName]/VDD on [$stray getName]"

save_stage 2_pdn
