// Full Jones passes against the model's result words.
`timescale 1ns / 1ps

module jones_unit_tb #(
  parameter int LANES = 4
);

  localparam int POINTS      = 2048;
  localparam int WORDS       = 4 * POINTS;
  localparam int PERIOD      = (40 + LANES - 1) / LANES + 4;
  localparam int PASS_LIMIT  = POINTS * PERIOD * 40;
  localparam int PRINT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  // UNIT
  logic             start;
  logic [3:0][5:0]  rec_exp;
  logic             done;
  logic [5:0]       resp_men;
  logic [5:0][9:0]  resp_addr;
  logic [5:0][31:0] resp_dout;
  logic [1:0]       bufb_men;
  logic [1:0][9:0]  bufb_addr;
  logic [1:0][31:0] bufb_dout;
  logic             m_res_tvalid;
  logic             m_res_tready;
  logic [63:0]      m_res_tdata;
  logic [1:0]       m_res_tuser;
  logic             m_res_tlast;

  jones_unit #(
    .JONES_LANES (LANES)
  ) u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .rec_exp      (rec_exp),
    .done         (done),
    .resp_men     (resp_men),
    .resp_addr    (resp_addr),
    .resp_dout    (resp_dout),
    .bufb_men     (bufb_men),
    .bufb_addr    (bufb_addr),
    .bufb_dout    (bufb_dout),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tlast  (m_res_tlast)
  );

  // MEMORIES
  // Loaded through the macro models' arrays while the unit is idle
  for (genvar index = 0; index < 6; index++) begin : g_resp
    sram_1024x32 u_sram (
      .clk   (clk),
      .rst_n (rst_n),
      .men   (resp_men[index]),
      .wen   (1'b0),
      .addr  (resp_addr[index]),
      .din   (32'd0),
      .bm    (32'hffff_ffff),
      .dout  (resp_dout[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_bufb
    sram_1024x32 u_sram (
      .clk   (clk),
      .rst_n (rst_n),
      .men   (bufb_men[index]),
      .wen   (1'b0),
      .addr  (bufb_addr[index]),
      .din   (32'd0),
      .bm    (32'hffff_ffff),
      .dout  (bufb_dout[index])
    );
  end

  task automatic load_images(string folder);
    $readmemh({folder, "/resp0.hex"}, g_resp[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/resp1.hex"}, g_resp[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/resp2.hex"}, g_resp[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/resp3.hex"}, g_resp[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/resp4.hex"}, g_resp[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/resp5.hex"}, g_resp[5].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/bufb0.hex"}, g_bufb[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    $readmemh({folder, "/bufb1.hex"}, g_bufb[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
  endtask

  // EXPECTED WORDS
  logic [63:0] want_data [WORDS];
  logic [1:0]  want_user [WORDS];
  logic        want_last [WORDS];

  task automatic load_expected(string folder);
    int file;
    int exps [4];
    logic [63:0] data;
    int user;
    int last;
    file = $fopen({folder, "/exponent.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/exponent.txt", folder);
    end
    if ($fscanf(file, "%d %d %d %d", exps[0], exps[1], exps[2], exps[3]) != 4) begin
      $fatal(1, "%s/exponent.txt unreadable", folder);
    end
    $fclose(file);
    for (int r = 0; r < 4; r++) begin
      rec_exp[r] = 6'(exps[r]);
    end
    file = $fopen({folder, "/expected.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/expected.hex", folder);
    end
    for (int w = 0; w < WORDS; w++) begin
      if ($fscanf(file, "%h %h %h", data, user, last) != 3) begin
        $fatal(1, "%s/expected.hex: line %0d unreadable", folder, w + 1);
      end
      want_data[w] = data;
      want_user[w] = 2'(user);
      want_last[w] = last[0];
    end
    $fclose(file);
  endtask

  // STREAM CHECKS
  int          ready_percent = 100;
  bit          in_pass = 1'b0;
  int          word = 0;
  int          passed = 0;
  int          failed = 0;
  longint      cycle = 0;
  longint      first_word_cycle [POINTS];
  longint      start_cycle;
  longint      done_cycle;
  logic        last_taken;
  logic        held_valid = 1'b0;
  logic [66:0] held_beat;

  task automatic fail(string text);
    failed++;
    if (failed <= PRINT_LIMIT) begin
      $error("%s", text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    m_res_tready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      last_taken <= 1'b0;
      if (m_res_tvalid === 1'b1 || done === 1'b1) begin
        fail("result stream active in reset");
      end
    end else begin
      // A word offered and not taken stays, unchanged
      if (held_valid && !(m_res_tvalid && {m_res_tlast, m_res_tuser, m_res_tdata} == held_beat)) begin
        fail($sformatf("word %0d changed or withdrawn before it was accepted", word));
      end
      held_valid <= m_res_tvalid && !m_res_tready;
      held_beat  <= {m_res_tlast, m_res_tuser, m_res_tdata};

      if (!in_pass && (resp_men != '0 || bufb_men != '0)) begin
        fail("memory read outside the pass");
      end
      if (m_res_tvalid && !in_pass) begin
        fail("result word outside the pass");
      end

      // done follows the acceptance of the pass's last word by one cycle
      if (done !== last_taken) begin
        fail($sformatf("done is %b at word %0d", done, word));
      end
      last_taken <= m_res_tvalid && m_res_tready && in_pass && word == WORDS - 1;

      if (m_res_tvalid && m_res_tready && in_pass) begin
        if (word >= WORDS) begin
          fail("more than 8,192 words in a pass");
        end else if (m_res_tdata !== want_data[word] || m_res_tuser !== want_user[word]
                     || m_res_tlast !== want_last[word]) begin
          fail($sformatf("word %0d (point %0d): got %016h user %0d last %0d, want %016h user %0d last %0d",
                         word, word / 4, m_res_tdata, m_res_tuser, m_res_tlast,
                         want_data[word], want_user[word], want_last[word]));
        end else begin
          passed++;
        end
        if (word % 4 == 0 && word < WORDS) begin
          first_word_cycle[word / 4] = cycle;
        end
        word++;
      end

      if (done === 1'b1) begin
        done_cycle = cycle;
      end
    end
  end

  // PASSES
  task automatic run_pass(string folder, int index);
    longint shortest;
    longint longest;
    load_images(folder);
    load_expected(folder);
    word = 0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    start = 1'b1;
    in_pass = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    fork
      wait (word == WORDS);
      repeat (PASS_LIMIT) @(posedge clk);
    join_any
    disable fork;
    @(negedge clk);
    in_pass = 1'b0;
    @(negedge clk);
    if (word != WORDS) begin
      fail($sformatf("pass %0d stopped at word %0d", index, word));
      return;
    end

    shortest = first_word_cycle[2] - first_word_cycle[1];
    longest  = shortest;
    for (int p = 2; p < POINTS; p++) begin
      longint gap = first_word_cycle[p] - first_word_cycle[p - 1];
      shortest = gap < shortest ? gap : shortest;
      longest  = gap > longest ? gap : longest;
    end
    $display("pass %0d: %0d cycles from start to done, %0d to %0d cycles per point (lanes %0d)",
             index, done_cycle - start_cycle, shortest, longest, LANES);
    if (ready_percent == 100 && (shortest != PERIOD || longest != PERIOD)) begin
      fail($sformatf("points took %0d to %0d cycles, not %0d", shortest, longest, PERIOD));
    end
  endtask

  // A core reset in the middle of a pass drops it, and the next pass starts clean
  task automatic interrupt_pass(string folder, int words);
    load_images(folder);
    load_expected(folder);
    word = 0;
    @(negedge clk);
    start = 1'b1;
    in_pass = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait (word == words);
    @(negedge clk);
    rst_n = 1'b0;
    in_pass = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("pass 0 reset after %0d words", words);
  endtask

  initial begin
    string vectors;
    int passes;
    int reset_words;
    int expected_words;
    start = 1'b0;
    rec_exp = '0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors folder given");
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 1;
    end
    void'($value$plusargs("ready=%d", ready_percent));
    $display("vectors %s, %0d passes, ready %0d%%, lanes %0d", vectors, passes, ready_percent, LANES);

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    expected_words = passes * WORDS;
    if ($value$plusargs("reset_words=%d", reset_words) && reset_words > 0) begin
      interrupt_pass({vectors, "/pass0"}, reset_words);
      expected_words += reset_words;
    end
    for (int p = 0; p < passes; p++) begin
      run_pass($sformatf("%s/pass%0d", vectors, p), p);
    end
    repeat (20) @(posedge clk);

    $display("jones_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != expected_words) begin
      $fatal(1, "jones_unit_tb failed");
    end
    $finish;
  end

endmodule
