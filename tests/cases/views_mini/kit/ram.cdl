* a memory of the views_mini test case

.SUBCKT RM_mini_latch D Q VDD VSS
MN0 Q D VSS VSS sg13_lv_nmos m=1 w=0.5u l=0.13u ng=1
MP0 Q D VDD VDD sg13_lv_pmos m=1 w=0.5u l=0.13u ng=1
.ENDS

.SUBCKT RM_mini A_CLK A_DIN<1> A_DIN<0> A_DOUT<0>
+ VDD! VDDARRAY! VSS!
XL0 A_DIN<0> A_DOUT<0> VDDARRAY! VSS! / RM_mini_latch
.ENDS
