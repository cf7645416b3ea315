* cells of the views_mini test case

.SUBCKT sg13g2_inv_1 Y A VDD VSS
*.PININFO A:I Y:O VDD:B VSS:B
MN0 Y A VSS VSS sg13_lv_nmos m=1 w=0.74u l=0.13u ng=1
MP0 Y A VDD VDD sg13_lv_pmos m=1 w=1.12u l=0.13u ng=1
.ENDS

.SUBCKT sg13g2_fill_1 VDD VSS
*.PININFO VDD:B VSS:B
.ENDS

.SUBCKT sg13g2_antennanp A VDD VSS
*.PININFO A:I VDD:B VSS:B
DD1 VSS A dantenna m=1 w=0.78u l=0.78u
.ENDS
