// Access latency of ova_rx at its register port, over every phase of the two clocks.
module latency_tb;

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we  = 1'b0;
  logic [9:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        m_res_tvalid;
  logic        m_res_tlast;
  logic [63:0] m_res_tdata;
  logic [1:0]  m_res_tuser;
  logic [7:0]  scan_out;

  always #4.8075 clk_core = ~clk_core;
  always #20.0   clk_reg  = ~clk_reg;

  ova_rx dut (
    .clk_core, .rst_core_n, .clk_reg, .rst_reg_n,
    .s_adc_tvalid (1'b0), .s_adc_tdata ('0), .s_adc_tuser ('0), .s_adc_tlast (1'b0),
    .m_res_tvalid, .m_res_tready (1'b1), .m_res_tdata, .m_res_tuser, .m_res_tlast,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_rdata, .reg_ack,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out
  );

  // Cycles from the clk_reg edge that samples reg_req to the one that samples reg_ack
  int counts [int];
  int lowest  = 6;
  int highest = 7;
  int failed  = 0;

  initial begin
    void'($value$plusargs("lowest=%d", lowest));
    void'($value$plusargs("highest=%d", highest));
    #100 rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (200) @(posedge clk_reg);

    // Registers, counters and both tables, reads and writes
    for (int i = 0; i < 400; i++) begin
      int cycles;
      @(posedge clk_reg);
      #1;
      case (i % 4)
        0: reg_addr = 10'h000;
        1: reg_addr = 10'h012;
        2: reg_addr = 10'h151;
        default: reg_addr = 10'h2A0;
      endcase
      reg_we    = i % 8 >= 4 && i % 4 >= 2;
      reg_wdata = $urandom;
      reg_req   = 1'b1;
      cycles = 0;
      do begin
        @(posedge clk_reg);
        cycles++;
      end while (!reg_ack && cycles < 100);
      cycles--;
      counts[cycles]++;
      if (cycles < lowest || cycles > highest) failed++;
      #1 reg_req = 1'b0;
      repeat ($urandom_range(1, 5)) @(posedge clk_reg);
      #($urandom_range(0, 9000) / 1000.0);
    end

    foreach (counts[cycles]) $display("latency %0d cycles: %0d accesses", cycles, counts[cycles]);
    if (failed != 0) $error("%0d accesses outside %0d to %0d cycles", failed, lowest, highest);
    else $display("latency: every access within %0d to %0d cycles", lowest, highest);
    $finish;
  end

endmodule
