// Shifts a random stream through every scan chain of the netlist and checks it at scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real HALF_PERIOD = 25.0;   // both clocks at 20 MHz in shift mode
  localparam int  EXTRA       = 256;    // bits checked after the longest chain is full

  // DUT
  logic        clk_core = 0, clk_reg = 0;
  logic        rst_core_n = 1, rst_reg_n = 1;
  logic        scan_en = 1, test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire         m_res_tvalid, m_res_tlast, reg_ack;
  wire  [63:0] m_res_tdata;
  wire  [1:0]  m_res_tuser;
  wire  [31:0] reg_rdata;

  ova_rx dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .s_adc_tvalid(1'b0), .s_adc_tdata(48'd0), .s_adc_tuser(2'd0), .s_adc_tlast(1'b0),
    .m_res_tvalid(m_res_tvalid), .m_res_tready(1'b1), .m_res_tdata(m_res_tdata),
    .m_res_tuser(m_res_tuser), .m_res_tlast(m_res_tlast),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(10'd0), .reg_wdata(32'd0),
    .reg_rdata(reg_rdata), .reg_ack(reg_ack),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  // In phase, so that one loop serves both domains
  always #HALF_PERIOD clk_core = ~clk_core;
  always #HALF_PERIOD clk_reg = ~clk_reg;

  // SHIFT AND CHECK
  int   length [CHAINS];
  logic sent [CHAINS][$];
  int   checked [CHAINS];
  int   mismatches [CHAINS];

  initial begin
    string sdf;
    int longest;
    int total_checked;
    int total_mismatches;

    if (!$value$plusargs("sdf=%s", sdf)) $fatal(1, "scan shift: no +sdf= given");
    $sdf_annotate(sdf, dut);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1)
        $fatal(1, "scan shift: no length for chain %0d", k);
      longest = (length[k] > longest) ? length[k] : longest;
    end

    @(negedge clk_core);
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom_range(1, 0);
        sent[k].push_back(scan_in[k]);
      end
      @(posedge clk_core);
      @(negedge clk_core);

      // After shift edge c, the last cell of a chain of L holds bit c - L + 1
      for (int k = 0; k < CHAINS; k++) begin
        int index = cycle - length[k] + 1;
        if (index < 0) continue;
        checked[k]++;
        if (scan_out[k] !== sent[k][index]) begin
          mismatches[k]++;
          if (mismatches[k] <= 5)
            $display("scan shift: chain %0d bit %0d is %b, %b was sent", k, index, scan_out[k], sent[k][index]);
        end
      end
    end

    total_checked = 0;
    total_mismatches = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan shift: chain %0d, %0d cells, %0d bits checked, %0d mismatches",
               k, length[k], checked[k], mismatches[k]);
      total_checked += checked[k];
      total_mismatches += mismatches[k];
    end
    $display("scan shift: %0d chains, %0d bits checked, %0d mismatches", CHAINS, total_checked, total_mismatches);
    if (total_mismatches > 0) $error("scan shift failed");
    $finish;
  end

endmodule
