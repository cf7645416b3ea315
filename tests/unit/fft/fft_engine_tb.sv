`timescale 1ns / 1ps

module fft_engine_tb;

  localparam int RECORDS = 4;
  localparam int WORDS = 1024;
  localparam int JOB_LIMIT = 24944;
  // Cycles after job_start at which set B holds the forward spectrum (inside
  // the gate pass) and set A the gated points (start of inverse stage 2)
  localparam int SPECTRUM_CYCLE = 1 + 11 * 1040 + 100;
  localparam int GATED_CYCLE = 1 + 11 * 1040 + 2064 + 5;
  localparam int IDLE_CYCLES = 40;
  localparam int PRINT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  // ENGINE
  logic                 job_start;
  logic [1:0]           job_record;
  logic                 job_done;
  logic [10:0]          gate_start;
  logic [11:0]          gate_width;
  logic [8:0]           taper_len;
  logic [3:0][5:0]      rec_exp;
  logic [3:0]           rec_men;
  logic [3:0][9:0]      rec_addr;
  logic [3:0][31:0]     rec_dout;
  logic [3:0]           buf_men;
  logic [3:0]           buf_wen;
  logic [3:0][9:0]      buf_addr;
  logic [3:0][31:0]     buf_din;
  logic [3:0][31:0]     buf_dout;
  logic [5:0]           resp_men;
  logic [5:0]           resp_wen;
  logic [5:0][9:0]      resp_addr;
  logic [5:0][31:0]     resp_din;
  logic                 tw_men;
  logic [7:0]           tw_addr;
  logic [31:0]          tw_dout;
  logic                 tp_men;
  logic [7:0]           tp_addr;
  logic [15:0]          tp_dout;

  fft_engine u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .job_start      (job_start),
    .job_record     (job_record),
    .job_done       (job_done),
    .cfg_gate_start (gate_start),
    .cfg_gate_width (gate_width),
    .cfg_taper_len  (taper_len),
    .rec_exp        (rec_exp),
    .rec_men        (rec_men),
    .rec_addr       (rec_addr),
    .rec_dout       (rec_dout),
    .buf_men        (buf_men),
    .buf_wen        (buf_wen),
    .buf_addr       (buf_addr),
    .buf_din        (buf_din),
    .buf_dout       (buf_dout),
    .resp_men       (resp_men),
    .resp_wen       (resp_wen),
    .resp_addr      (resp_addr),
    .resp_din       (resp_din),
    .tw_men         (tw_men),
    .tw_addr        (tw_addr),
    .tw_dout        (tw_dout),
    .tp_men         (tp_men),
    .tp_addr        (tp_addr),
    .tp_dout        (tp_dout)
  );

  // MEMORIES
  // Contents are loaded and compared through the macro models' arrays.
  logic [31:0] image [16][WORDS];                 // rec 0-3, buf 4-7, resp 8-13
  logic        take_image;

  for (genvar index = 0; index < RECORDS; index++) begin : g_rec
    sram_1024x32 u_sram (
      .clk   (clk),
      .rst_n (rst_n),
      .men   (rec_men[index]),
      .wen   (1'b0),
      .addr  (rec_addr[index]),
      .din   (32'd0),
      .bm    (32'hffff_ffff),
      .dout  (rec_dout[index])
    );
    always @(posedge take_image) begin
      image[index] = u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_buf
    sram_1024x32 u_sram (
      .clk   (clk),
      .rst_n (rst_n),
      .men   (buf_men[index]),
      .wen   (buf_wen[index]),
      .addr  (buf_addr[index]),
      .din   (buf_din[index]),
      .bm    (32'hffff_ffff),
      .dout  (buf_dout[index])
    );
    always @(posedge take_image) begin
      image[4 + index] = u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory;
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_resp
    sram_1024x32 u_sram (
      .clk   (clk),
      .rst_n (rst_n),
      .men   (resp_men[index]),
      .wen   (resp_wen[index]),
      .addr  (resp_addr[index]),
      .din   (resp_din[index]),
      .bm    (32'hffff_ffff),
      .dout  ()
    );
    always @(posedge take_image) begin
      image[8 + index] = u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory;
    end
  end

  sram_256x32 u_twiddle (
    .clk   (clk),
    .men   (tw_men),
    .wen   (1'b0),
    .addr  (tw_addr),
    .din   (32'd0),
    .bm    (32'hffff_ffff),
    .dout  (tw_dout),
    .wrote ()
  );

  sram_256x16 u_taper (
    .clk   (clk),
    .men   (tp_men),
    .wen   (1'b0),
    .addr  (tp_addr),
    .din   (16'd0),
    .bm    (16'hffff),
    .dout  (tp_dout),
    .wrote ()
  );

  // VECTORS
  string folder;
  int    expected_exp [RECORDS];

  initial begin
    int file;
    int fields;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder given");
    end
    $readmemh({folder, "/twiddle.hex"}, u_twiddle.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/taper.hex"}, u_taper.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/rec0.hex"}, g_rec[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/rec1.hex"}, g_rec[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/rec2.hex"}, g_rec[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/rec3.hex"}, g_rec[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    file = $fopen({folder, "/gate.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/gate.txt", folder);
    end
    fields = $fscanf(file, "%d %d %d", gate_start, gate_width, taper_len);
    $fclose(file);
    if (fields != 3) begin
      $fatal(1, "gate.txt unreadable");
    end
    file = $fopen({folder, "/exponent.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/exponent.txt", folder);
    end
    fields = $fscanf(file, "%d %d %d %d", expected_exp[0], expected_exp[1], expected_exp[2],
                     expected_exp[3]);
    $fclose(file);
    if (fields != 4) begin
      $fatal(1, "exponent.txt unreadable");
    end
  end

  // COMPARISON
  int passed = 0;
  int failed = 0;

  task automatic snapshot();
    take_image = 1'b1;
    #0;
    take_image = 1'b0;
  endtask

  task automatic compare_bank(input string name, input int record, input int bank, input int memory);
    logic [31:0] expected [WORDS];
    int wrong;
    wrong = 0;
    for (int word = 0; word < WORDS; word++) begin
      expected[word] = 'x;
    end
    $readmemh($sformatf("%s/%s%0d_%0d.hex", folder, name, record, bank), expected);
    for (int word = 0; word < WORDS; word++) begin
      if (expected[word] === 'x) begin
        $fatal(1, "%s%0d_%0d.hex is short at word %0d", name, record, bank, word);
      end
      if (image[memory][word] !== expected[word]) begin
        wrong++;
        if (failed + wrong <= PRINT_LIMIT) begin
          $display("MISMATCH %s record %0d bank %0d word %0d: %h, expected %h", name, record,
                   bank, word, image[memory][word], expected[word]);
        end
      end
    end
    if (wrong == 0) begin
      passed++;
    end else begin
      failed++;
      $display("%s record %0d bank %0d: %0d words differ", name, record, bank, wrong);
    end
  endtask

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAILED %s", what);
    end
  endtask

  function automatic int response_memory(input int record, input int bank);
    return (record == 3) ? 4 + 2 + bank : 8 + 2 * record + bank;
  endfunction

  // GATED CLOCK WATCH
  int engine_edges = 0;

  always @(posedge u_dut.engine_clk) begin
    engine_edges++;
  end

  // JOBS
  initial begin
    int cycles;
    int edges;
    take_image = 1'b0;
    job_start = 1'b0;
    job_record = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int record = 0; record < RECORDS; record++) begin
      edges = engine_edges;
      repeat (IDLE_CYCLES) @(posedge clk);
      check(engine_edges == edges, $sformatf("engine clock stopped before record %0d", record));
      job_start <= 1'b1;
      job_record <= 2'(record);
      @(posedge clk);
      job_start <= 1'b0;
      job_record <= 2'(record + 1);
      cycles = 0;
      while (!job_done) begin
        @(posedge clk);
        cycles++;
        if (cycles == SPECTRUM_CYCLE) begin
          snapshot();
          compare_bank("spectrum", record, 0, 6);
          compare_bank("spectrum", record, 1, 7);
        end
        if (cycles == GATED_CYCLE) begin
          snapshot();
          compare_bank("gated", record, 0, 4);
          compare_bank("gated", record, 1, 5);
        end
        if (cycles > JOB_LIMIT + 100) begin
          $fatal(1, "record %0d: no job_done after %0d cycles", record, cycles);
        end
      end
      $display("record %0d: job_start to job_done %0d cycles (limit %0d), exponent %0d",
               record, cycles, JOB_LIMIT, rec_exp[record]);
      check(cycles <= JOB_LIMIT, $sformatf("record %0d job of %0d cycles", record, cycles));
      @(posedge clk);
      check(!job_done, "job_done is a single pulse");
      repeat (2) @(posedge clk);
      snapshot();
      compare_bank("response", record, 0, response_memory(record, 0));
      compare_bank("response", record, 1, response_memory(record, 1));
      check(32'(rec_exp[record]) == expected_exp[record],
            $sformatf("record %0d exponent %0d, expected %0d", record, rec_exp[record],
                      expected_exp[record]));
    end

    // Every response must still stand after the last job
    snapshot();
    for (int record = 0; record < RECORDS; record++) begin
      compare_bank("response", record, 0, response_memory(record, 0));
      compare_bank("response", record, 1, response_memory(record, 1));
      check(32'(rec_exp[record]) == expected_exp[record],
            $sformatf("record %0d exponent kept", record));
    end
    $display("engine %s: %0d passed, %0d failed", folder, passed, failed);
    if (failed != 0) begin
      $error("engine results differ from the model");
    end
    $finish;
  end

endmodule
