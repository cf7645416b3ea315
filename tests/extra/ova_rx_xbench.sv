// Added testbench of ova_rx for block shifts, short second sweeps, loaded twiddle tables, table
// writes around a core reset, register reads met by a short core reset and stops of the stream
// before a record is full.
`timescale 1ns / 1ps

module ova_rx_xbench;

`include "ova_rx_xbench_vectors.svh"

  localparam int SPAN_WORDS    = 8192;
  localparam int ACK_LIMIT     = 1000;
  localparam int SPAN_LIMIT    = 400000;     // cycles from the last word to the span's last result word
  localparam int SETTLE_CYCLES = 2000;       // stream stopped, no span expected
  localparam int ERROR_PRINTS  = 80;
  localparam int MISS_PRINTS   = 8;

  // REGISTER MAP
  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_GRID_STEP  = 10'h002;
  localparam logic [9:0] ADDR_GRID_START = 10'h003;
  localparam logic [9:0] ADDR_GATE_START = 10'h004;
  localparam logic [9:0] ADDR_GATE_WIDTH = 10'h005;
  localparam logic [9:0] ADDR_TAPER_LEN  = 10'h006;
  localparam logic [9:0] ADDR_DROPPED    = 10'h010;
  localparam logic [9:0] ADDR_OVERRUNS   = 10'h011;
  localparam logic [9:0] ADDR_SKIPPED    = 10'h012;
  localparam logic [9:0] ADDR_ABANDONED  = 10'h013;
  localparam logic [9:0] ADDR_SPANS      = 10'h014;
  localparam logic [9:0] ADDR_TAPER      = 10'h100;
  localparam logic [9:0] ADDR_TWIDDLE    = 10'h200;

  // DUT
  logic        clk_core, rst_core_n, clk_reg, rst_reg_n;
  logic        s_adc_tvalid;
  logic [47:0] s_adc_tdata;
  logic [1:0]  s_adc_tuser;
  logic        s_adc_tlast;
  logic        m_res_tvalid, m_res_tready;
  logic [63:0] m_res_tdata;
  logic [1:0]  m_res_tuser;
  logic        m_res_tlast;
  logic        reg_req, reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic        reg_ack;
  logic        scan_en, test_mode;
  logic [7:0]  scan_in, scan_out;

  ova_rx dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .s_adc_tvalid (s_adc_tvalid),
    .s_adc_tdata  (s_adc_tdata),
    .s_adc_tuser  (s_adc_tuser),
    .s_adc_tlast  (s_adc_tlast),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tlast  (m_res_tlast),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string       test_name;
  int          run;
  real         period_ns;
  int          errors;
  int          cycle;
  int unsigned random_state;
  bit          monitor_on;

  // CLOCKS
  initial begin
    real half;
    clk_core = 1'b0;
    half = 9.615 / 2.0;
    if ($value$plusargs("period_ns=%f", half)) half = half / 2.0;
    forever #(half) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #7.389;
    forever #20 clk_reg = ~clk_reg;
  end

  int reg_cycle;                             // clk_reg edges so far

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  initial reg_cycle = 0;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // MESSAGES
  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // RESULT STREAM
  // Every accepted word is compared with the spans that the running segment
  // expects; a word while none is expected fails.
  int          expected_span;
  int          expected_words;
  int          words_seen;
  int          misses;
  bit          last_valid;
  logic [66:0] last_word;

  function automatic void watch_results();
    logic [66:0] got, want;
    got = {m_res_tlast, m_res_tuser, m_res_tdata};
    if ($isunknown(m_res_tvalid)) begin
      error("m_res_tvalid unknown");
      return;
    end
    if (last_valid && m_res_tvalid !== 1'b1) error("m_res_tvalid fell before its word was accepted");
    if (m_res_tvalid && m_res_tready) begin
      if (expected_span < 0) begin
        misses++;
        if (misses <= MISS_PRINTS) error($sformatf("result word %017h with no span expected", got));
      end else if (words_seen >= expected_words) begin
        misses++;
        if (misses <= MISS_PRINTS) error($sformatf("result word %017h after the span's last word", got));
      end else begin
        want = EXPECT[expected_span * SPAN_WORDS + words_seen];
        if (got !== want) begin
          misses++;
          if (misses <= MISS_PRINTS)
            error($sformatf("span %0d word %0d (point %0d, word %0d) is %017h, expected %017h",
                            expected_span + words_seen / SPAN_WORDS, words_seen % SPAN_WORDS,
                            words_seen % SPAN_WORDS / 4, words_seen % 4, got, want));
        end
      end
      words_seen++;
    end
    last_valid = m_res_tvalid && !m_res_tready;
    last_word  = got;
  endfunction

  always @(posedge clk_core) if (monitor_on) watch_results();

  // REGISTER HOST
  // Bench code outside always blocks drives its signals 1 ns after the edge,
  // because Verilator runs non-blocking assignments there as blocking ones.
  task automatic reg_edge();
    @(posedge clk_reg);
    #1;
  endtask

  task automatic core_edge();
    @(posedge clk_core);
    #1;
  endtask

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    bit acked;
    reg_edge();
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    acked     = 1'b0;
    read_data = '0;
    for (waited = 0; waited < ACK_LIMIT && !acked; waited++) begin
      reg_edge();
      if (reg_ack === 1'b1) begin
        acked     = 1'b1;
        read_data = reg_rdata;
      end
    end
    reg_req   = 1'b0;
    reg_we    = next_random() > 32'h8000_0000;
    reg_addr  = 10'(next_random());
    reg_wdata = next_random();
    if (!acked) error($sformatf("no reg_ack in %0d clk_reg cycles for an access to 0x%03h", ACK_LIMIT, address));
    reg_edge();
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, next_random(), value);
    if (value !== expected)
      error($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // ADC STREAM
  task automatic idle_inputs();
    s_adc_tvalid = 1'b0;
    s_adc_tdata  = {next_random(), next_random()};
    s_adc_tuser  = 2'(next_random());
    s_adc_tlast  = next_random() > 32'h8000_0000;
  endtask

  // Words come every second cycle and number from the first word of the run,
  // which sets their place in the ten-word patterns.
  task automatic drive_word(input int set, input int user, input bit last, inout int number);
    int phase;
    phase = number % 10;
    core_edge();
    s_adc_tvalid = 1'b1;
    s_adc_tdata  = {2'b00, DETECTOR_Y[set * 10 + phase], 2'b00, DETECTOR_X[set * 10 + phase],
                    2'b00, AUX_PATTERN[phase]};
    s_adc_tuser  = 2'(user);
    s_adc_tlast  = last;
    core_edge();
    idle_inputs();
    number++;
  endtask

  int spans_waited;

  task automatic drive_piece(input int piece, inout int number);
    int set, driven;
    set = PIECE_SET[piece];
    // A stop of the stream: the piece's first word is sampled PIECE_GAP
    // cycles after the word before it, with s_adc_tvalid low in between.
    if (PIECE_GAP[piece] > 0)
      repeat (PIECE_GAP[piece] - 2) begin
        core_edge();
        idle_inputs();
      end
    if (PIECE_WAIT[piece] == 0) begin
      for (int i = 0; i < PIECE_WORDS[piece]; i++)
        drive_word(set, i == 0 ? PIECE_USER[piece] : 0,
                   i == PIECE_WORDS[piece] - 1 && PIECE_LAST[piece] != 0, number);
      return;
    end

    // Plain words until the span's last result word has been accepted, then
    // on to the piece's phase of the ten-word pattern. The next sweep then
    // meets the same words whatever the span's length, and its first word
    // is sampled 2 to 21 cycles after the last result word.
    spans_waited++;
    driven = 0;
    while (words_seen < spans_waited * SPAN_WORDS && driven < PIECE_WAIT[piece]) begin
      drive_word(set, 0, 1'b0, number);
      driven++;
    end
    if (words_seen < spans_waited * SPAN_WORDS)
      error($sformatf("span %0d did not end within %0d ADC words", spans_waited, driven));
    else $display("span %0d of the segment sent its last word after %0d ADC words of waiting",
                  spans_waited, driven);
    while (driven < PIECE_WORDS[piece] || number % 10 != PIECE_ALIGN[piece]) begin
      drive_word(set, 0, 1'b0, number);
      driven++;
    end
  endtask

  // CONFIGURATION
  task automatic load_config(input bit full_readback);
    for (int i = 0; i < 256; i++) begin
      reg_write(ADDR_TAPER + 10'(i), {16'h0, TAPER[run * 256 + i]});
      reg_write(ADDR_TWIDDLE + 10'(i), TWIDDLE[run * 256 + i]);
    end
    reg_write(ADDR_GRID_STEP, RUN_GRID_STEP[run]);
    reg_write(ADDR_GRID_START, RUN_GRID_START[run]);
    reg_write(ADDR_GATE_START, RUN_GATE_START[run]);
    reg_write(ADDR_GATE_WIDTH, RUN_GATE_WIDTH[run]);
    reg_write(ADDR_TAPER_LEN, RUN_TAPER_LEN[run]);

    expect_read(ADDR_GRID_STEP, RUN_GRID_STEP[run], "GRID_STEP");
    expect_read(ADDR_GRID_START, RUN_GRID_START[run], "GRID_START");
    expect_read(ADDR_GATE_START, RUN_GATE_START[run], "GATE_START");
    expect_read(ADDR_GATE_WIDTH, RUN_GATE_WIDTH[run], "GATE_WIDTH");
    expect_read(ADDR_TAPER_LEN, RUN_TAPER_LEN[run], "TAPER_LEN");
    for (int i = 0; i < 256; i++)
      if (full_readback || i < 2 || i == 255) begin
        expect_read(ADDR_TAPER + 10'(i), {16'h0, TAPER[run * 256 + i]}, "taper entry");
        expect_read(ADDR_TWIDDLE + 10'(i), TWIDDLE[run * 256 + i], "twiddle entry");
      end
    expect_read(ADDR_STATUS, 32'h1, "STATUS after loading the tables");
  endtask

  // SEGMENTS
  // A segment is a run of words with RUN set and a stop after it. The
  // counters are read once its span has been checked, or once the stream
  // has been quiet for a while when it must open none.
  task automatic play_segment(input int segment, inout int number);
    int span, waited;
    logic [31:0] status;
    span = SEGMENT_SPAN[segment];
    reg_write(ADDR_CTRL, 32'h1);
    words_seen     = 0;
    spans_waited   = 0;
    expected_span  = span;
    expected_words = SEGMENT_SPAN_COUNT[segment] * SPAN_WORDS;
    for (int p = 0; p < SEGMENT_PIECES[segment]; p++) drive_piece(SEGMENT_FIRST[segment] + p, number);

    if (span >= 0) begin
      waited = 0;
      while (words_seen < expected_words && waited < SPAN_LIMIT) begin
        @(posedge clk_core);
        waited++;
      end
      repeat (200) @(posedge clk_core);
      if (words_seen != expected_words)
        error($sformatf("segment %0d: %0d result words, not %0d", segment, words_seen, expected_words));
      else $display("segment %0d: %0d result words, the last %0d cycles after the last ADC word",
                    segment, expected_words, waited);
    end else repeat (SETTLE_CYCLES) @(posedge clk_core);

    reg_write(ADDR_CTRL, 32'h0);
    expected_span = -1;
    reg_access(1'b0, ADDR_STATUS, next_random(), status);
    if (status !== 32'h1) begin
      error($sformatf("segment %0d: STATUS with RUN clear: 0x%03h read 0x%08h, expected 0x%08h",
                      segment, ADDR_STATUS, status, 32'h1));
      // A span that the model does not expect is let finish, so that its
      // words and the counters show what became of it.
      for (waited = 0; status[0] !== 1'b1 && waited < SPAN_LIMIT; waited += 1000) begin
        repeat (1000) @(posedge clk_core);
        reg_access(1'b0, ADDR_STATUS, next_random(), status);
      end
      $display("segment %0d: IDLE after %0d more cycles", segment, waited);
    end
    if (span < 0 && words_seen != 0)
      error($sformatf("segment %0d: %0d result words, the model expects none", segment, words_seen));
    expect_read(ADDR_SKIPPED, SEGMENT_SKIPPED[segment], $sformatf("segment %0d: SKIPPED", segment));
    expect_read(ADDR_ABANDONED, SEGMENT_ABANDONED[segment], $sformatf("segment %0d: ABANDONED", segment));
    expect_read(ADDR_SPANS, SEGMENT_SPANS[segment], $sformatf("segment %0d: SPANS", segment));
    expect_read(ADDR_OVERRUNS, SEGMENT_OVERRUNS[segment], $sformatf("segment %0d: OVERRUNS", segment));
    expect_read(ADDR_DROPPED, 32'h0, $sformatf("segment %0d: DROPPED", segment));
  endtask

  // CORE RESETS AROUND TABLE WRITES
  // An access answered without ACCESS_ERR has been performed, one refused
  // by a core reset has not, and a core reset clears no table. Each trial
  // writes an entry of its own and lets a core reset fall a set time after
  // the edge at which reg_ack shows (FROM_ACK) or after reg_req rises
  // (FROM_REQUEST). Once the core is up and the register side has copied
  // its file, STATUS says whether the write was refused, and the entry must
  // hold the new value or the old one accordingly. A write acknowledged
  // before the reset fell must be performed and leave ACCESS_ERR clear.
  localparam int FROM_ACK     = 0;
  localparam int FROM_REQUEST = 1;
  localparam int COPY_CYCLES  = 120;         // clk_reg cycles after the reset for the register file's copy

  logic [31:0] table_now [512];              // what each taper and twiddle entry must hold
  bit          reset_done;
  real         reset_fell_ns;

  task automatic core_reset_pulse(input real delay_ns, input real low_ns);
    #(delay_ns);
    rst_core_n    = 1'b0;
    reset_fell_ns = $realtime;
    #(low_ns);
    rst_core_n = 1'b1;
    reset_done = 1'b1;
  endtask

  function automatic string entry_name(input logic [9:0] address);
    string table_name;
    table_name = "taper";
    if (address >= ADDR_TWIDDLE) table_name = "twiddle";
    return $sformatf("%s entry 0x%03h", table_name, address);
  endfunction

  // outcomes: writes acknowledged before the reset fell, writes in flight
  // performed, writes in flight refused
  int    trial_outcomes [3];
  string trials_refused;

  task automatic reset_trial(input int trial);
    logic [9:0]  address;
    logic [31:0] value, old_value, status, expected, read_value;
    real         delay_ns, low_ns, ack_ns;
    bit          acked, acked_first;
    string       what;
    int          number;
    number    = trial - RUN_TRIAL_FIRST[run];
    address   = TRIAL_ADDR[trial];
    value     = TRIAL_DATA[trial];
    old_value = table_now[address - ADDR_TAPER];
    delay_ns  = TRIAL_DELAY_PS[trial] / 1000.0;
    low_ns    = TRIAL_LOW_PS[trial] / 1000.0;
    reset_done    = 1'b0;
    reset_fell_ns = 0.0;
    ack_ns        = 0.0;

    reg_edge();
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = value;
    reg_req   = 1'b1;
    if (TRIAL_FROM[trial] == FROM_REQUEST)
      fork core_reset_pulse(delay_ns, low_ns); join_none
    // reg_ack is looked at 10 ps after each edge, so that a reset timed
    // from the edge that shows it can fall at once
    acked = 1'b0;
    for (int waited = 0; waited < ACK_LIMIT && !acked; waited++) begin
      @(posedge clk_reg);
      #0.01;
      if (reg_ack === 1'b1) begin
        acked  = 1'b1;
        ack_ns = $realtime - 0.01;
      end
    end
    if (TRIAL_FROM[trial] == FROM_ACK)
      fork core_reset_pulse(delay_ns > 0.01 ? delay_ns - 0.01 : 0.0, low_ns); join_none
    #0.99;
    reg_req   = 1'b0;
    reg_we    = next_random() > 32'h8000_0000;
    reg_addr  = 10'(next_random());
    reg_wdata = next_random();
    if (!acked) error($sformatf("trial %0d: no reg_ack in %0d clk_reg cycles for a write to %s",
                                number, ACK_LIMIT, entry_name(address)));
    wait (reset_done);
    repeat (COPY_CYCLES) @(posedge clk_reg);

    acked_first = acked && ack_ns < reset_fell_ns;
    if (acked_first)
      what = $sformatf("trial %0d: a write of 0x%08h to %s acknowledged %0.2f ns before a core reset of %0.2f ns",
                       number, value, entry_name(address), reset_fell_ns - ack_ns, low_ns);
    else
      what = $sformatf("trial %0d: a write of 0x%08h to %s with a core reset of %0.2f ns falling %0.2f ns after reg_req rose",
                       number, value, entry_name(address), low_ns, delay_ns);
    reg_access(1'b0, ADDR_STATUS, next_random(), status);
    if (acked_first && status !== 32'h1)
      error($sformatf("%s: STATUS read 0x%08h, expected 0x00000001", what, status));
    else if (status !== 32'h1 && status !== 32'h3)
      error($sformatf("%s: STATUS read 0x%08h, expected 0x00000001 or 0x00000003", what, status));
    expected = (status[1] && !acked_first) ? old_value : value;
    reg_access(1'b0, address, next_random(), read_value);
    if (read_value !== expected)
      error($sformatf("%s: read 0x%08h %s, expected 0x%08h", what, read_value,
                      status[1] ? "with ACCESS_ERR set" : "with ACCESS_ERR clear", expected));
    table_now[address - ADDR_TAPER] = expected;
    if (acked_first) trial_outcomes[0]++;
    else if (!status[1]) trial_outcomes[1]++;
    else begin
      trial_outcomes[2]++;
      trials_refused = {trials_refused, $sformatf(" %0d", number)};
    end
    if (status[1]) begin
      reg_write(ADDR_STATUS, 32'h2);
      expect_read(ADDR_STATUS, 32'h1, $sformatf("trial %0d: STATUS after clearing ACCESS_ERR", number));
    end
  endtask

  task automatic reset_trials();
    trial_outcomes = '{0, 0, 0};
    trials_refused = "";
    for (int i = 0; i < 256; i++) begin
      table_now[i]       = {16'h0, TAPER[run * 256 + i]};
      table_now[256 + i] = TWIDDLE[run * 256 + i];
    end
    for (int t = 0; t < RUN_TRIALS[run]; t++) reset_trial(RUN_TRIAL_FIRST[run] + t);
    for (int i = 0; i < 512; i++)
      expect_read(ADDR_TAPER + 10'(i), table_now[i], "entry after all trials");
    $display("%0d table writes around a core reset: %0d acknowledged before it, %0d in flight and performed, %0d in flight and refused (trials%s)",
             RUN_TRIALS[run], trial_outcomes[0], trial_outcomes[1], trial_outcomes[2], trials_refused);
  endtask

  // SHORT CORE RESETS AROUND REGISTER READS
  // Each trial writes a register and reads it with a core reset that falls
  // and rises within the clk_reg cycle before edge K, the first edge after
  // the fall, at which the register side sees the reset. The read is first
  // sampled READ_LEAD edges before K. It may be answered as performed, with
  // the value written and ACCESS_ERR clear, or as refused, with 0,
  // ACCESS_ERR set and reg_ack driven high by edge K + 7. After the
  // register side's copy a read must give the value written.
  localparam int REFUSED_ACK_EDGES = 7;

  int seen_edge;                             // edge K of the pulse in progress

  task automatic short_pulse(input int lead, input real fall_ns, input real low_ns);
    int fell_after;
    // The task starts 1 ns after edge K - 1 - lead. With a lead of 0 that
    // edge is K - 1 itself, so the 1 ns is taken off the fall.
    if (lead > 0) begin
      repeat (lead) @(posedge clk_reg);
      #(fall_ns);
    end else #(fall_ns - 1.0);
    rst_core_n = 1'b0;
    fell_after = reg_cycle;
    seen_edge  = reg_cycle + 1;
    #(low_ns);
    if (reg_cycle != fell_after)
      error($sformatf("core reset of %0.2f ns did not end before the next clk_reg edge", low_ns));
    rst_core_n = 1'b1;
    reset_done = 1'b1;
  endtask

  function automatic string register_name(input logic [9:0] address);
    case (address)
      ADDR_CTRL:       return "CTRL";
      ADDR_GRID_STEP:  return "GRID_STEP";
      ADDR_GATE_START: return "GATE_START";
      default:         return $sformatf("register 0x%03h", address);
    endcase
  endfunction

  // outcomes: performed, refused
  int    read_outcomes [2];
  string reads_refused;
  int    ack_after_seen_min, ack_after_seen_max;

  task automatic short_reset_read(input int trial);
    logic [9:0]  address;
    logic [31:0] value, read_value, status, expected_status;
    real         fall_ns, low_ns;
    int          lead, sample_edge, ack_edge;
    bit          acked;
    string       what;
    int          number;
    number          = trial - RUN_READ_FIRST[run];
    address         = READ_ADDR[trial];
    value           = READ_DATA[trial];
    lead            = READ_LEAD[trial];
    fall_ns         = READ_FALL_PS[trial] / 1000.0;
    low_ns          = READ_LOW_PS[trial] / 1000.0;
    expected_status = (address == ADDR_CTRL && value[0]) ? 32'h0 : 32'h1;
    what = $sformatf("read %0d: %s with a core reset of %0.2f ns falling %0.2f ns after edge K-1, first sampled at K-%0d",
                     number, register_name(address), low_ns, fall_ns, lead);

    // write and check
    reg_write(address, value);
    expect_read(ADDR_STATUS, expected_status,
                $sformatf("read %0d: STATUS after writing %s", number, register_name(address)));

    // read met by the reset
    reset_done = 1'b0;
    seen_edge  = 0;
    @(posedge clk_reg);
    #1;
    fork short_pulse(lead, fall_ns, low_ns); join_none
    reg_we      = 1'b0;
    reg_addr    = address;
    reg_wdata   = next_random();
    reg_req     = 1'b1;
    sample_edge = reg_cycle + 1;
    acked       = 1'b0;
    read_value  = '0;
    ack_edge    = 0;
    for (int waited = 0; waited < ACK_LIMIT && !acked; waited++) begin
      reg_edge();
      if (reg_ack === 1'b1) begin
        acked      = 1'b1;
        read_value = reg_rdata;
        ack_edge   = reg_cycle;
      end
    end
    reg_req   = 1'b0;
    reg_we    = next_random() > 32'h8000_0000;
    reg_addr  = 10'(next_random());
    reg_wdata = next_random();
    wait (reset_done);
    if (seen_edge - sample_edge != lead)
      error($sformatf("%s: the reset was seen %0d edges after the first sample", what, seen_edge - sample_edge));
    if (!acked) error($sformatf("%s: no reg_ack in %0d clk_reg cycles", what, ACK_LIMIT));
    repeat (COPY_CYCLES) @(posedge clk_reg);

    // outcome
    reg_access(1'b0, ADDR_STATUS, next_random(), status);
    if (status !== expected_status && status !== (expected_status | 32'h2))
      error($sformatf("%s: STATUS read 0x%08h, expected 0x%08h or 0x%08h", what, status,
                      expected_status, expected_status | 32'h2));
    else if (status[1]) begin
      if (read_value !== 32'h0)
        error($sformatf("%s: read 0x%08h with ACCESS_ERR set, expected 0x00000000", what, read_value));
      if (acked && ack_edge - seen_edge > REFUSED_ACK_EDGES)
        error($sformatf("%s: refused with reg_ack driven at K+%0d, expected at most K+%0d", what,
                        ack_edge - seen_edge, REFUSED_ACK_EDGES));
      read_outcomes[1]++;
      reads_refused = {reads_refused, $sformatf(" %0d", number)};
    end else begin
      if (read_value !== value)
        error($sformatf("%s: read 0x%08h with ACCESS_ERR clear and reg_ack driven at K+%0d, expected 0x%08h", what, read_value,
                        ack_edge - seen_edge, value));
      read_outcomes[0]++;
    end
    if (acked && ack_edge - seen_edge < ack_after_seen_min) ack_after_seen_min = ack_edge - seen_edge;
    if (acked && ack_edge - seen_edge > ack_after_seen_max) ack_after_seen_max = ack_edge - seen_edge;
    expect_read(address, value, $sformatf("%s: %s after the copy", what, register_name(address)));

    // clean up
    if (status[1]) begin
      reg_write(ADDR_STATUS, 32'h2);
      expect_read(ADDR_STATUS, expected_status, $sformatf("read %0d: STATUS after clearing ACCESS_ERR", number));
    end
    if (expected_status == 32'h0) begin
      reg_write(ADDR_CTRL, 32'h0);
      expect_read(ADDR_STATUS, 32'h1, $sformatf("read %0d: STATUS after clearing RUN", number));
    end
  endtask

  task automatic short_reset_reads();
    read_outcomes      = '{0, 0};
    reads_refused      = "";
    ack_after_seen_min = ACK_LIMIT;
    ack_after_seen_max = -ACK_LIMIT;
    for (int t = 0; t < RUN_READS[run]; t++) short_reset_read(RUN_READ_FIRST[run] + t);
    $display("%0d register reads met by a short core reset: %0d performed, %0d refused (reads%s), reg_ack driven at K+%0d to K+%0d",
             RUN_READS[run], read_outcomes[0], read_outcomes[1], reads_refused,
             ack_after_seen_min, ack_after_seen_max);
  endtask

  // RESETS
  task automatic reset_both();
    rst_core_n   = 1'b0;
    rst_reg_n    = 1'b0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    m_res_tready = 1'b1;
    idle_inputs();
    repeat (6) @(posedge clk_reg);
    #3.1;
    rst_core_n = 1'b1;
    @(posedge clk_reg);
    #11.3;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    monitor_on = 1'b1;
  endtask

  initial begin : main
    int   number;
    real  watchdog_ns;
    errors        = 0;
    monitor_on    = 1'b0;
    expected_span  = -1;
    expected_words = 0;
    words_seen     = 0;
    misses         = 0;
    last_valid    = 1'b0;
    random_state  = 32'h2545_f491;

    test_name = "imag_even";
    void'($value$plusargs("test=%s", test_name));
    period_ns = 9.615;
    void'($value$plusargs("period_ns=%f", period_ns));
    run = -1;
    for (int r = 0; r < RUNS; r++) if (RUN_NAME[r] == test_name) run = r;
    if (run < 0) begin
      error({"unknown test ", test_name});
      finish_run();
    end
    $display("xbench: test %s, %0d segments, clk_core %0.3f ns", test_name, RUN_SEGMENTS[run], period_ns);

    watchdog_ns = (200000.0 + 450000.0 * RUN_SEGMENTS[run]) * period_ns;
    fork
      begin
        #(watchdog_ns);
        error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    reset_both();
    expect_read(ADDR_STATUS, 32'h1, "STATUS after reset");
    load_config(test_name == "twiddle");
    if (RUN_TRIALS[run] > 0) reset_trials();
    if (RUN_READS[run] > 0) short_reset_reads();

    number = 0;
    for (int s = 0; s < RUN_SEGMENTS[run]; s++) play_segment(RUN_SEGMENT_FIRST[run] + s, number);
    if (misses > MISS_PRINTS) error($sformatf("%0d result words differed or came unexpected in all", misses));
    finish_run();
  end

endmodule
