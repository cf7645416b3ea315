* netlist as the layout tool writes it

*.BUSDELIMITER [

.SUBCKT views_mini clk_core clk_reg d_in[0] d_in[1] q_out rst_core_n
+ VDD VSS
Xu_inv q_out clk_core VDD VSS sg13g2_inv_1
Xu_fill VDD VSS sg13g2_fill_1
Xu_fill2 VDD VSS
+ sg13g2_fill_1
XANTENNA_1 d_in[0] VDD VSS sg13g2_antennanp
Xu_ram clk_core d_in[1] d_in[0] net\[1\] VDD VDD VSS RM_mini
.ENDS views_mini
