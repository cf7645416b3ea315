// Single-port 256x32 SRAM with registered inputs and output.
module sram_256x32 #(
  parameter bit BIT_MASK = 1'b1          // 0: every write is a whole word
) (
  input  logic        clk,
  input  logic        men,       // request in this cycle
  input  logic        wen,
  input  logic [7:0] addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,        // write bit mask
  output logic [31:0] dout,      // read data, three cycles after the request
  output logic        wrote      // the macro takes a write at this edge
);

  // INPUT REGISTERS
  // No reset on the request: a table write registered before a core reset
  // still reaches the macro, because the bridge acknowledges it from wrote.
  logic        men_q;
  logic        wen_q;
  logic [7:0] addr_q;
  logic [31:0] din_q;

  always_ff @(posedge clk) begin
    men_q <= men;
    wen_q <= wen;
  end

  assign wrote = men_q && wen_q;

  always_ff @(posedge clk) begin
    addr_q <= addr;
    din_q  <= din;
  end

  // Only the records write half words, so only they keep a mask register
  logic [31:0] bm_q;

  if (BIT_MASK) begin : g_mask
    always_ff @(posedge clk) begin
      bm_q <= bm;
    end
  end else begin : g_whole
    assign bm_q = '1;
  end

  // MACRO
  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (men_q & ~wen_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
