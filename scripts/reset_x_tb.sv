// Resets the netlist in functional mode and checks that no control output is unknown from then on.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF = 4.8075;   // 104 MHz
  localparam real REG_HALF  = 20.0;     // 25 MHz
  localparam int  RESET_CYCLES = 10;    // clk_reg cycles with both resets asserted
  localparam int  RUN_CYCLES   = 400;   // clk_reg cycles after the release, register file transfer included

  // DUT
  logic        clk_core = 0, clk_reg = 0;
  logic        rst_core_n = 0, rst_reg_n = 0;
  wire         m_res_tvalid, m_res_tlast, reg_ack;
  wire  [63:0] m_res_tdata;
  wire  [1:0]  m_res_tuser;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  ova_rx dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .s_adc_tvalid(1'b0), .s_adc_tdata(48'd0), .s_adc_tuser(2'd0), .s_adc_tlast(1'b0),
    .m_res_tvalid(m_res_tvalid), .m_res_tready(1'b1), .m_res_tdata(m_res_tdata),
    .m_res_tuser(m_res_tuser), .m_res_tlast(m_res_tlast),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(10'd0), .reg_wdata(32'd0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  always #CORE_HALF clk_core = ~clk_core;
  always #REG_HALF clk_reg = ~clk_reg;

  // CHECK
  // reg_rdata is zero whenever reg_ack is low, so it is held to known values too
  bit watching = 0;
  int unknown_core = 0;
  int unknown_reg = 0;

  always @(negedge clk_core) if (watching) begin
    if ($isunknown({m_res_tvalid, m_res_tlast})) begin
      unknown_core++;
      if (unknown_core <= 5) $display("reset: at %0t m_res_tvalid %b, m_res_tlast %b", $time, m_res_tvalid, m_res_tlast);
    end
  end

  always @(negedge clk_reg) if (watching) begin
    if ($isunknown({reg_ack, reg_rdata})) begin
      unknown_reg++;
      if (unknown_reg <= 5) $display("reset: at %0t reg_ack %b, reg_rdata %h", $time, reg_ack, reg_rdata);
    end
  end

  initial begin
    string sdf;
    if (!$value$plusargs("sdf=%s", sdf)) $fatal(1, "reset: no +sdf= given");
    $sdf_annotate(sdf, dut);

    // Outputs settle within two cycles of the asynchronous assertion
    repeat (2) @(posedge clk_reg);
    watching = 1;
    repeat (RESET_CYCLES - 2) @(posedge clk_reg);
    rst_reg_n = 1;
    rst_core_n = 1;
    repeat (RUN_CYCLES) @(posedge clk_reg);

    $display("reset: %0d clk_core and %0d clk_reg samples with an unknown control output", unknown_core, unknown_reg);
    if (unknown_core + unknown_reg > 0) $error("reset check failed");
    $finish;
  end

endmodule
