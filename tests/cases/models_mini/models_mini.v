module models_mini (clk_a,
    clk_b,
    rst_n,
    mode,
    spare,
    d_in,
    q_out,
    ack);
 input clk_a;
 input clk_b;
 input rst_n;
 input mode;
 input spare;
 input [1:0] d_in;
 output [1:0] q_out;
 output ack;

 wire ca;
 wire cb;
 wire d0;
 wire d1;
 wire n0;
 wire n1;
 wire q0;
 wire q1;
 wire one;
 wire s1;
 wire s2;
 wire a0;

 sg13g2_buf_4 clkbuf_a (.A(clk_a),
    .X(ca));
 sg13g2_buf_4 clkbuf_b (.A(clk_b),
    .X(cb));
 sg13g2_buf_1 input0 (.A(d_in[0]),
    .X(d0));
 sg13g2_buf_1 input1 (.A(d_in[1]),
    .X(d1));
 sg13g2_nand2_1 gate0 (.A(d0),
    .B(d1),
    .Y(n0));
 sg13g2_mux2_1 gate1 (.A0(d0),
    .A1(n0),
    .S(mode),
    .X(n1));
 sg13g2_dfrbpq_1 \u_data.r0  (.CLK(ca),
    .D(n0),
    .RESET_B(s2),
    .Q(q0));
 sg13g2_dfrbpq_1 \u_data.r1  (.CLK(ca),
    .D(n1),
    .RESET_B(s2),
    .Q(q1));
 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_dfrbpq_1 \u_sync.stage1  (.CLK(ca),
    .D(one),
    .RESET_B(rst_n),
    .Q(s1));
 sg13g2_dfrbpq_1 \u_sync.stage2  (.CLK(ca),
    .D(s1),
    .RESET_B(rst_n),
    .Q(s2));
 sg13g2_dfrbpq_1 \u_down.stage1  (.CLK(cb),
    .D(one),
    .RESET_B(rst_n),
    .Q(a0));
 sg13g2_dfrbpq_1 \u_down.ack  (.CLK(cb),
    .D(a0),
    .RESET_B(rst_n),
    .Q(ack));
 sg13g2_buf_1 output0 (.A(q0),
    .X(q_out[0]));
 sg13g2_buf_1 output1 (.A(q1),
    .X(q_out[1]));
endmodule
