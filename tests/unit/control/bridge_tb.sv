`timescale 1ns / 1ps

module bridge_tb;

  localparam real CORE_HALF = 4.8075;
  localparam real REG_HALF  = 20.0;
  localparam int  ACK_LIMIT = 300;

  localparam logic [9:0] CTRL       = 10'h000;
  localparam logic [9:0] STATUS     = 10'h001;
  localparam logic [9:0] GRID_STEP  = 10'h002;
  localparam logic [9:0] GRID_START = 10'h003;
  localparam logic [9:0] GATE_START = 10'h004;
  localparam logic [9:0] GATE_WIDTH = 10'h005;
  localparam logic [9:0] TAPER_LEN  = 10'h006;
  localparam logic [9:0] DROPPED    = 10'h010;
  localparam logic [9:0] OVERRUNS   = 10'h011;
  localparam logic [9:0] SKIPPED    = 10'h012;
  localparam logic [9:0] ABANDONED  = 10'h013;
  localparam logic [9:0] SPANS      = 10'h014;

  // CLOCKS AND PORTS
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n  = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(REG_HALF)  clk_reg  = ~clk_reg;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [9:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  logic test_mode   = 1'b0;
  logic span_busy   = 1'b0;
  logic cfg_capture = 1'b0;
  logic pulse_dropped   = 1'b0;
  logic pulse_overrun   = 1'b0;
  logic pulse_skipped   = 1'b0;
  logic pulse_abandoned = 1'b0;
  logic pulse_span_done = 1'b0;

  // BRIDGE UNDER TEST
  logic core_rst_n;
  logic reg_rst_n;
  logic core_up_reg_n;
  logic reg_up_core_n;
  logic core_down;
  logic reg_down;

  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
  reset_sync u_reg_reset  (.clk(clk_reg),  .rst_in_n(rst_reg_n),  .test_mode(test_mode), .rst_out_n(reg_rst_n));
  reset_copy u_core_down  (.clk(clk_reg),  .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_up_reg_n));
  reset_copy u_reg_down   (.clk(clk_core), .rst_in_n(rst_reg_n),  .test_mode(test_mode), .rst_out_n(reg_up_core_n));

  assign core_down = !core_up_reg_n;
  assign reg_down  = !reg_up_core_n;

  logic        bridge_req;
  logic        bridge_ack;
  logic        req_sync;
  logic        ack_sync;
  logic        req_forced;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ans_err;
  logic [31:0] ans_rdata;

  sync_cell u_req_sync (.clk(clk_core), .d(bridge_req), .q(req_sync));
  sync_cell u_ack_sync (.clk(clk_reg),  .d(bridge_ack), .q(ack_sync));

  reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .core_down  (core_down),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .bridge_req (bridge_req),
    .req_forced (req_forced),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_sync   (ack_sync),
    .ans_err    (ans_err),
    .ans_rdata  (ans_rdata)
  );

  logic        run;
  logic        idle;
  logic [31:0] cfg_grid_step;
  logic [31:0] cfg_grid_start;
  logic [10:0] cfg_gate_start;
  logic [11:0] cfg_gate_width;
  logic [8:0]  cfg_taper_len;
  logic        tw_men;
  logic        tw_wen;
  logic [7:0]  tw_addr;
  logic [31:0] tw_din;
  logic [31:0] tw_dout;
  logic        tw_wrote;
  logic        tp_men;
  logic        tp_wen;
  logic [7:0]  tp_addr;
  logic [15:0] tp_din;
  logic [15:0] tp_dout;
  logic        tp_wrote;

  assign idle = !run && !span_busy;

  cfg_bridge u_cfg_bridge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .reg_down       (reg_down),
    .test_mode      (test_mode),
    .req_sync       (req_sync),
    .req_forced     (req_forced),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .bridge_ack     (bridge_ack),
    .ans_err        (ans_err),
    .ans_rdata      (ans_rdata),
    .idle           (idle),
    .busy           (span_busy),
    .cfg_capture    (cfg_capture),
    .run            (run),
    .cfg_grid_step  (cfg_grid_step),
    .cfg_grid_start (cfg_grid_start),
    .cfg_gate_start (cfg_gate_start),
    .cfg_gate_width (cfg_gate_width),
    .cfg_taper_len  (cfg_taper_len),
    .dropped        (pulse_dropped),
    .overrun        (pulse_overrun),
    .skipped        (pulse_skipped),
    .abandoned      (pulse_abandoned),
    .span_done      (pulse_span_done),
    .tw_men         (tw_men),
    .tw_wen         (tw_wen),
    .tw_addr        (tw_addr),
    .tw_din         (tw_din),
    .tw_dout        (tw_dout),
    .tw_wrote       (tw_wrote),
    .tp_men         (tp_men),
    .tp_wen         (tp_wen),
    .tp_addr        (tp_addr),
    .tp_din         (tp_din),
    .tp_dout        (tp_dout),
    .tp_wrote       (tp_wrote)
  );

  sram_256x32 #(.BIT_MASK(1'b0)) u_twiddle (
    .clk(clk_core), .men(tw_men), .wen(tw_wen), .addr(tw_addr),
    .din(tw_din), .bm('1), .dout(tw_dout), .wrote(tw_wrote)
  );

  sram_256x16 #(.BIT_MASK(1'b0)) u_taper (
    .clk(clk_core), .men(tp_men), .wen(tp_wen), .addr(tp_addr),
    .din(tp_din), .bm('1), .dout(tp_dout), .wrote(tp_wrote)
  );

  // RESULT KEEPING
  int    checks;
  int    errors;
  string section;

  function automatic void expect_equal(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %0t [%s] %s: got 0x%08h, want 0x%08h", $time, section, what, got, want);
    end
  endfunction

  function automatic void expect_true(string what, logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL %0t [%s] %s", $time, section, what);
    end
  endfunction

  // PORT MONITORS
  // The host drives at the falling edge, so reg_req is taken as the block
  // saw it at the rising edge that raised reg_ack.
  logic ack_last = 1'b0;
  logic req_at_edge = 1'b0;

  always @(posedge clk_reg) begin
    req_at_edge = reg_req;
  end

  always @(negedge clk_reg) begin
    #1;
    if (!reg_ack && reg_rdata !== 32'd0) begin
      errors++;
      $display("FAIL %0t [%s] reg_rdata 0x%08h without reg_ack", $time, section, reg_rdata);
    end
    if (reg_ack && (ack_last || !req_at_edge)) begin
      errors++;
      $display("FAIL %0t [%s] reg_ack not a single answer to a request", $time, section);
    end
    if (!rst_reg_n && reg_ack !== 1'b0) begin
      errors++;
      $display("FAIL %0t [%s] reg_ack during the register reset", $time, section);
    end
    ack_last = reg_ack;
  end

  // The register side must have sent its whole configuration before RUN rises
  logic run_last = 1'b0;

  always @(posedge clk_core) begin
    if (run && !run_last) begin
      expect_true("configuration in place when RUN rises",
                  u_cfg_bridge.grid_step  == u_reg_port.grid_step  &&
                  u_cfg_bridge.grid_start == u_reg_port.grid_start &&
                  u_cfg_bridge.gate_start == u_reg_port.gate_start &&
                  u_cfg_bridge.gate_width == u_reg_port.gate_width &&
                  u_cfg_bridge.taper_len  == u_reg_port.taper_len);
    end
    run_last <= run;
  end

  // The core must not perform a request that it saw before its own reset
  logic    stale_request = 1'b0;
  logic    stale_counted = 1'b0;
  int      stale_chances = 0;
  realtime last_exec_time = 0;
  realtime exec_before_reset = 0;

  always @(negedge rst_core_n) begin
    exec_before_reset = last_exec_time;
    stale_request = bridge_req || req_sync;
    stale_counted = 1'b0;
  end

  always @(posedge clk_core) begin
    if (u_cfg_bridge.exec) begin
      last_exec_time = $realtime;
    end
    if (core_rst_n && stale_request) begin
      if (!req_sync) begin
        stale_request = 1'b0;
      end else begin
        if (!stale_counted) begin
          stale_chances++;
          stale_counted = 1'b1;
        end
        if (u_cfg_bridge.exec) begin
          errors++;
          $display("FAIL %0t [%s] core performed a request from before its reset", $time, section);
        end
      end
    end
  end

  // When the core last took an access: bridge_ack rising for a register, the
  // table's request register for a table write. bridge_ack has no reset and
  // a table's request register neither, so either outlasts a later core reset.
  realtime core_ack_time = 0;
  realtime table_take_time = 0;
  realtime copy_end_time = 0;

  always @(negedge u_reg_port.forced_pending) begin
    copy_end_time = $realtime;
  end

  always @(posedge bridge_ack) begin
    core_ack_time = $realtime;
  end

  always @(posedge tw_wrote or posedge tp_wrote) begin
    table_take_time = $realtime;
  end

  // HOST ACCESSES
  // An access stops waiting when reg_ack comes, when the register reset
  // asserts, or after ACK_LIMIT cycles.
  logic [31:0] last_rdata;
  bit          last_acked;
  int          last_cycles;
  realtime     last_request_time;

  task automatic access(input logic we, input logic [9:0] addr, input logic [31:0] wdata);
    @(negedge clk_reg);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    last_request_time = $realtime;
    last_acked  = 1'b0;
    last_rdata  = 32'd0;
    last_cycles = 0;
    while (!last_acked && last_cycles < ACK_LIMIT && rst_reg_n) begin
      @(negedge clk_reg);
      last_cycles++;
      if (reg_ack) begin
        last_acked = 1'b1;
        last_rdata = reg_rdata;
      end
    end
    reg_req = 1'b0;
  endtask

  task automatic write_ok(input logic [9:0] addr, input logic [31:0] wdata);
    access(1'b1, addr, wdata);
    expect_true($sformatf("write 0x%03h acknowledged", addr), last_acked);
  endtask

  task automatic read_expect(input logic [9:0] addr, input logic [31:0] want);
    access(1'b0, addr, 32'd0);
    expect_true($sformatf("read 0x%03h acknowledged", addr), last_acked);
    expect_equal($sformatf("read 0x%03h", addr), last_rdata, want);
  endtask

  task automatic expect_error(input logic want);
    access(1'b0, STATUS, 32'd0);
    expect_equal("ACCESS_ERR", {31'd0, last_rdata[1]}, {31'd0, want});
  endtask

  task automatic clear_error();
    write_ok(STATUS, 32'h2);
  endtask

  task automatic pulse(ref logic line, input int count);
    repeat (count) begin
      @(negedge clk_core);
      line = 1'b1;
      @(negedge clk_core);
      line = 1'b0;
    end
  endtask

  // Values the register side holds, as the host wrote them
  logic [31:0] host_grid_step;
  logic [31:0] host_grid_start;
  logic [31:0] host_gate_start;
  logic [31:0] host_gate_width;
  logic [31:0] host_taper_len;
  logic        host_run;

  task automatic forget_host_values();
    host_grid_step  = 32'h0000_8000;
    host_grid_start = 32'h0001_0000;
    host_gate_start = 32'd0;
    host_gate_width = 32'd2048;
    host_taper_len  = 32'd0;
    host_run        = 1'b0;
  endtask

  task automatic write_config(input logic [31:0] step, input logic [31:0] start,
                              input logic [31:0] gstart, input logic [31:0] gwidth,
                              input logic [31:0] tlen);
    write_ok(GRID_STEP, step);
    write_ok(GRID_START, start);
    write_ok(GATE_START, gstart);
    write_ok(GATE_WIDTH, gwidth);
    write_ok(TAPER_LEN, tlen);
    host_grid_step  = step;
    host_grid_start = start;
    host_gate_start = gstart & 32'h7FF;
    host_gate_width = gwidth & 32'hFFF;
    host_taper_len  = tlen & 32'h1FF;
  endtask

  task automatic check_config();
    read_expect(GRID_STEP,  host_grid_step);
    read_expect(GRID_START, host_grid_start);
    read_expect(GATE_START, host_gate_start);
    read_expect(GATE_WIDTH, host_gate_width);
    read_expect(TAPER_LEN,  host_taper_len);
  endtask

  task automatic check_counters(input int dropped, input int overruns, input int skipped,
                                input int abandoned, input int spans);
    read_expect(DROPPED,   dropped);
    read_expect(OVERRUNS,  overruns);
    read_expect(SKIPPED,   skipped);
    read_expect(ABANDONED, abandoned);
    read_expect(SPANS,     spans);
  endtask

  // RESETS
  task automatic core_reset(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_forced_copy();
    repeat (4) @(negedge clk_reg);
    while (u_reg_port.forced_pending) begin
      @(negedge clk_reg);
    end
    repeat (4) @(negedge clk_reg);
  endtask

  // RUN AFTER A CORE RESET
  // While armed, RUN may rise only once the core holds the register file's
  // configuration.
  logic watch_run = 1'b0;
  logic run_before = 1'b0;
  int   run_rises;

  always @(posedge clk_core) begin
    if (watch_run && run && !run_before) begin
      run_rises++;
      expect_true("core configuration equal to the register file's as RUN rises",
                  u_cfg_bridge.grid_step == u_reg_port.grid_step &&
                  u_cfg_bridge.grid_start == u_reg_port.grid_start &&
                  u_cfg_bridge.gate_start == u_reg_port.gate_start &&
                  u_cfg_bridge.gate_width == u_reg_port.gate_width &&
                  u_cfg_bridge.taper_len == u_reg_port.taper_len);
    end
    run_before <= run;
  end

  task automatic settle();
    repeat (4) @(negedge clk_reg);
  endtask

  // TEST SEQUENCE
  logic [15:0] taper_image [256];
  logic [31:0] twiddle_image [256];
  int          seed;
  int          cut_clear;
  int          cut_refused;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    checks = 0;
    errors = 0;
    forget_host_values();

    section = "Both resets, then defaults";
    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #100;
    rst_core_n = 1'b1;
    #55;
    rst_reg_n = 1'b1;
    settle();

    read_expect(CTRL, 32'd0);
    read_expect(STATUS, 32'h1);
    check_config();
    check_counters(0, 0, 0, 0, 0);

    section = "Unused and out-of-range addresses read zero without an error";
    read_expect(10'h007, 32'd0);
    read_expect(10'h00F, 32'd0);
    read_expect(10'h015, 32'd0);
    read_expect(10'h0FF, 32'd0);
    read_expect(10'h300, 32'd0);
    read_expect(10'h3FF, 32'd0);
    write_ok(10'h3FF, 32'hFFFF_FFFF);
    write_ok(10'h015, 32'hFFFF_FFFF);
    write_ok(DROPPED, 32'hFFFF_FFFF);
    expect_error(1'b0);
    read_expect(DROPPED, 32'd0);

    section = "Configuration writes while idle, upper bits ignored";
    write_config(32'h1234_5678, 32'h8765_4321, 32'hFFFF_FFFF, 32'hFFFF_F800, 32'hFFFF_FF00);
    check_config();
    expect_equal("front-end GRID_STEP copy", cfg_grid_step, host_grid_step);
    expect_equal("front-end GRID_START copy", cfg_grid_start, host_grid_start);
    write_config($urandom, $urandom, $urandom, $urandom, $urandom);
    check_config();
    expect_error(1'b0);

    section = "Gate settings load only at the capture pulse";
    write_config(32'h0000_4000, 32'h0001_0000, 32'd100, 32'd900, 32'd256);
    @(negedge clk_core);
    cfg_capture = 1'b1;
    @(negedge clk_core);
    cfg_capture = 1'b0;
    expect_equal("captured GATE_START", cfg_gate_start, 32'd100);
    expect_equal("captured GATE_WIDTH", cfg_gate_width, 32'd900);
    expect_equal("captured TAPER_LEN", cfg_taper_len, 32'd256);
    write_config(32'h0000_4000, 32'h0001_0000, 32'd7, 32'd2048, 32'd3);
    expect_equal("GATE_START held until capture", cfg_gate_start, 32'd100);

    section = "Both tables";
    for (int i = 0; i < 256; i++) begin
      taper_image[i]   = $urandom;
      twiddle_image[i] = $urandom;
      write_ok(10'h100 + 10'(i), {16'($urandom), taper_image[i]});
      write_ok(10'h200 + 10'(i), twiddle_image[i]);
    end
    for (int i = 0; i < 256; i++) begin
      read_expect(10'h100 + 10'(i), {16'd0, taper_image[i]});
      read_expect(10'h200 + 10'(i), twiddle_image[i]);
    end
    expect_error(1'b0);

    section = "RUN set: configuration and tables refused, CTRL, STATUS and counters served";
    write_ok(CTRL, 32'h1);
    host_run = 1'b1;
    read_expect(CTRL, 32'h1);
    read_expect(STATUS, 32'h0);
    write_ok(GRID_STEP, 32'hDEAD_BEEF);
    expect_equal("refused write rdata", last_rdata, 32'd0);
    read_expect(STATUS, 32'h2);
    clear_error();
    read_expect(STATUS, 32'h0);
    read_expect(GATE_WIDTH, 32'd0);
    expect_error(1'b1);
    clear_error();
    read_expect(10'h105, 32'd0);
    expect_error(1'b1);
    clear_error();
    write_ok(10'h205, 32'h0BAD_0BAD);
    expect_error(1'b1);
    clear_error();
    read_expect(DROPPED, 32'd0);
    read_expect(10'h300, 32'd0);
    expect_error(1'b0);

    section = "RUN cleared while a span runs: still not idle until the span ends";
    span_busy = 1'b1;
    write_ok(CTRL, 32'h0);
    host_run = 1'b0;
    read_expect(STATUS, 32'h0);
    write_ok(TAPER_LEN, 32'd5);
    expect_error(1'b1);
    clear_error();
    span_busy = 1'b0;
    read_expect(STATUS, 32'h1);
    check_config();
    read_expect(10'h205, {twiddle_image[5]});
    read_expect(10'h105, {16'd0, taper_image[5]});

    section = "Counters";
    fork
      pulse(pulse_dropped, 5);
      pulse(pulse_overrun, 7);
      pulse(pulse_skipped, 3);
      pulse(pulse_abandoned, 2);
      pulse(pulse_span_done, 1);
    join
    check_counters(5, 7, 3, 2, 1);
    @(negedge clk_core);
    pulse_overrun = 1'b1;
    repeat (65540) @(negedge clk_core);
    pulse_overrun = 1'b0;
    read_expect(OVERRUNS, 32'h0000_FFFF);
    check_counters(5, 32'hFFFF, 3, 2, 1);

    section = "Core reset while the core is down: answers at once";
    write_config(32'h0002_0000, 32'h0000_1000, 32'd17, 32'd1000, 32'd33);
    write_ok(CTRL, 32'h1);
    host_run = 1'b1;
    rst_core_n = 1'b0;
    settle();
    read_expect(STATUS, 32'h4);
    expect_true("STATUS read at once in core reset", last_cycles <= 3);
    read_expect(CTRL, 32'd0);
    expect_true("CTRL read at once in core reset", last_cycles <= 3);
    read_expect(STATUS, 32'h6);
    write_ok(STATUS, 32'h2);
    read_expect(STATUS, 32'h6);
    write_ok(GRID_STEP, 32'h5555_5555);
    expect_true("write at once in core reset", last_cycles <= 3);
    read_expect(DROPPED, 32'd0);
    rst_core_n = 1'b1;
    settle();
    read_expect(STATUS, 32'h2);
    clear_error();
    read_expect(CTRL, 32'h1);
    write_ok(CTRL, 32'h0);
    host_run = 1'b0;
    check_config();
    check_counters(0, 0, 0, 0, 0);
    read_expect(10'h1FF, {16'd0, taper_image[255]});

    section = "Core reset alone in every phase of a handshake";
    cut_clear   = 0;
    cut_refused = 0;
    for (int phase = 0; phase < 32; phase++) begin
      logic [31:0] value;
      logic [9:0]  addr;
      logic        to_table;
      realtime     request_time;
      realtime     ack_time;
      realtime     reset_time;
      realtime     reset_end_time;
      realtime     take_time;
      bit          taken;
      bit          taken_late;
      value    = $urandom;
      to_table = phase % 2;
      addr     = to_table ? 10'h100 + 10'(phase) : GRID_STEP;
      clear_error();
      fork
        begin
          @(posedge clk_reg);
          request_time = $realtime;
          access(1'b1, addr, value);
          ack_time = $realtime;
        end
        begin
          repeat (phase % 16) @(negedge clk_reg);
          #((phase % 16) * 3.1);
          reset_time = $realtime;
          core_reset(phase < 16 ? 3.0 : 20.0 * (phase - 15));
          reset_end_time = $realtime;
        end
      join
      expect_true($sformatf("phase %0d: access answered across a core reset", phase), last_acked);
      // A request raised at the edge at which core_down rises may be taken by
      // the core once a short reset is over. Ahead of the end of the copy it is
      // refused, after it answered as done.
      take_time  = to_table ? table_take_time : core_ack_time;
      taken_late = take_time > reset_end_time && take_time < ack_time && take_time < copy_end_time;
      taken      = (take_time > request_time && take_time < reset_time)
                || (take_time > reset_end_time && take_time < ack_time && !taken_late);
      access(1'b0, STATUS, 32'd0);
      if (taken_late) begin
        expect_true($sformatf("phase %0d: error for an access the core took ahead of the copy", phase),
                    last_rdata[1]);
      end
      if (reset_time > request_time && reset_time < ack_time - 2 * REG_HALF && !taken) begin
        expect_true($sformatf("phase %0d: error for an access cut by a core reset", phase), last_rdata[1]);
      end
      if (taken) begin
        expect_true($sformatf("phase %0d: no error for an access the core took", phase),
                    !last_rdata[1]);
      end
      if (reset_time >= ack_time || reset_end_time + 6 * REG_HALF < request_time) begin
        expect_true($sformatf("phase %0d: no error for an access clear of the core reset", phase),
                    !last_rdata[1]);
      end
      if (!last_rdata[1]) begin
        cut_clear++;
        if (to_table) begin
          taper_image[phase] = value[15:0];
        end else begin
          host_grid_step = value;
        end
      end else begin
        cut_refused++;
        // A table write refused at a core reset must never land
        if (to_table) begin
          access(1'b0, addr, 32'd0);
          expect_equal($sformatf("phase %0d: refused table write", phase), last_rdata, {16'd0, taper_image[phase]});
        end
      end
      settle();
      check_config();
      read_expect(CTRL, 32'd0);
      access(1'b0, addr, 32'd0);
      if (to_table) begin
        expect_equal($sformatf("phase %0d: table as the host saw the write", phase),
                     last_rdata, {16'd0, taper_image[phase]});
      end
      taper_image[phase] = last_rdata[15:0];
    end

    // Short core reset just after the request rises, so that the core comes up
    // while its synchronizer still shows the old request
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] value;
      value = $urandom;
      clear_error();
      fork
        access(1'b1, 10'h1F0 + 10'(trial), value);
        begin
          wait (bridge_req);
          #(1.0 + 3.0 * trial);
          core_reset(2.0);
        end
      join
      expect_error(1'b1);
      settle();
      expect_true("request cut before the core took it", exec_before_reset < last_request_time);
      read_expect(10'h1F0 + 10'(trial), {16'd0, taper_image[240 + trial]});
    end

    expect_true($sformatf("core reset phases reached both outcomes (%0d refused, %0d done)",
                          cut_refused, cut_clear), cut_refused >= 4 && cut_clear >= 1);
    expect_true($sformatf("core came up with a stale request %0d times", stale_chances), stale_chances > 0);

    section = "Access in the first cycle after the core reset ends";
    clear_error();
    rst_core_n = 1'b0;
    settle();
    @(negedge clk_reg);
    rst_core_n = 1'b1;
    access(1'b0, GATE_WIDTH, 32'd0);
    expect_true("first access after core reset answered", last_acked);
    expect_equal("first access after core reset", last_rdata, host_gate_width);
    expect_true($sformatf("first access after core reset waited for the copy (%0d cycles)", last_cycles),
                last_cycles > 20);
    expect_error(1'b0);

    section = "Register reset alone in every phase of a handshake";
    for (int phase = 0; phase < 16; phase++) begin
      logic [31:0] value;
      realtime     reset_start;
      value = $urandom;
      write_config(32'h0003_0000, 32'h0000_2000, 32'd5, 32'd11, 32'd7);
      if (phase % 2 == 0) begin
        write_ok(CTRL, 32'h1);
      end
      fork
        access(1'b1, phase % 2 ? 10'h100 + 10'(phase) : CTRL, phase % 2 ? value : 32'h0);
        begin
          repeat (phase) @(negedge clk_reg);
          #(phase * 2.3);
          rst_reg_n = 1'b0;
          reset_start = $realtime;
          @(posedge clk_core);
          #0.1;
          expect_true($sformatf("phase %0d: reg_down and RUN low from the first core edge of the reset", phase),
                      reg_down === 1'b1 && run === 1'b0);
          #(40.0 * (1 + phase % 4) - ($realtime - reset_start));
          rst_reg_n = 1'b1;
        end
      join
      forget_host_values();
      settle();
      read_expect(CTRL, 32'd0);
      check_config();
      if (phase % 2) begin
        access(1'b0, 10'h100 + 10'(phase), 32'd0);
        expect_true($sformatf("phase %0d: table write done at most once", phase),
                    last_rdata[15:0] == taper_image[phase] || last_rdata[15:0] == value[15:0]);
        taper_image[phase] = last_rdata[15:0];
      end
      expect_error(1'b0);
    end

    section = "A forced copy during a span leaves the front-end grid alone";
    write_config(32'h0000_1234, 32'h0000_5678, 32'd0, 32'd2048, 32'd0);
    span_busy = 1'b1;
    rst_reg_n = 1'b0;
    #200;
    rst_reg_n = 1'b1;
    forget_host_values();
    wait_forced_copy();
    expect_equal("core GRID_STEP after the forced copy", u_cfg_bridge.grid_step, 32'h0000_8000);
    expect_equal("front-end grid held in a span", cfg_grid_step, 32'h0000_1234);
    span_busy = 1'b0;
    @(negedge clk_core);
    @(negedge clk_core);
    expect_equal("front-end grid follows after the span", cfg_grid_step, 32'h0000_8000);

    section = "Access in the first cycle after the register reset ends";
    write_config(32'h0000_1111, 32'h0000_2222, 32'd3, 32'd4, 32'd5);
    rst_reg_n = 1'b0;
    settle();
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    forget_host_values();
    access(1'b0, GRID_START, 32'd0);
    expect_true("first access after register reset answered", last_acked);
    expect_equal("first access after register reset", last_rdata, host_grid_start);
    check_config();

    section = "Request raised in the cycle in which the register reset ends";
    rst_reg_n = 1'b0;
    settle();
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = GATE_WIDTH;
    reg_req   = 1'b1;
    last_acked = 1'b0;
    repeat (ACK_LIMIT) begin
      @(negedge clk_reg);
      if (reg_ack) begin
        last_acked = 1'b1;
        last_rdata = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    expect_true("request raised as the register reset ends answered", last_acked);
    expect_equal("request raised as the register reset ends", last_rdata, 32'd2048);

    section = "reg_req held high after its reg_ack";
    access(1'b0, CTRL, 32'd0);
    reg_req = 1'b1;
    repeat (40) begin
      @(negedge clk_reg);
      expect_true("no second reg_ack while reg_req stays high", !reg_ack);
    end
    reg_req = 1'b0;
    read_expect(STATUS, 32'h1);

    section = "reg_req held high through a register reset";
    @(negedge clk_reg);
    reg_we    = 1'b0;
    reg_addr  = CTRL;
    reg_req   = 1'b1;
    rst_reg_n = 1'b0;
    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (80) begin
      @(negedge clk_reg);
      expect_true("no reg_ack for a request held through the reset", !reg_ack);
    end
    reg_req = 1'b0;
    read_expect(STATUS, 32'h1);

    section = "Both resets together";
    write_config(32'h0000_3333, 32'h0000_4444, 32'd6, 32'd7, 32'd8);
    rst_reg_n  = 1'b0;
    rst_core_n = 1'b0;
    #300;
    rst_core_n = 1'b1;
    #70;
    rst_reg_n = 1'b1;
    forget_host_values();
    settle();
    read_expect(STATUS, 32'h1);
    check_config();

    section = "Short core reset while the forced copy runs";
    write_config(32'h0000_1234, 32'h0000_5678, 32'd9, 32'd99, 32'd17);
    for (int offset = 0; offset < 64; offset++) begin
      core_reset(200.0);
      wait (u_reg_port.forced_pending && bridge_req);
      #(13.0 * offset);
      core_reset(3.0);
      wait_forced_copy();
      check_config();
    end

    // The sweep covers the whole copy, so that one short reset falls just
    // before the edge that sends the copy's CTRL write
    section = "Short core reset anywhere in the copy, RUN set";
    write_config(32'h0000_2468, 32'h0001_3579, 32'd11, 32'd222, 32'd33);
    write_ok(CTRL, 32'h1);
    host_run  = 1'b1;
    run_rises = 0;
    watch_run = 1'b1;
    for (int offset = 0; offset < 150; offset++) begin
      core_reset(200.0);
      wait (u_reg_port.forced_pending && bridge_req);
      #(11.0 * offset);
      core_reset(3.0);
      wait_forced_copy();
      expect_true($sformatf("offset %0d: core configuration after the copy", offset),
                  u_cfg_bridge.grid_step == host_grid_step &&
                  u_cfg_bridge.grid_start == host_grid_start &&
                  u_cfg_bridge.gate_start == host_gate_start &&
                  u_cfg_bridge.gate_width == host_gate_width &&
                  u_cfg_bridge.taper_len == host_taper_len);
      expect_true($sformatf("offset %0d: RUN after the copy", offset), run === 1'b1);
    end
    watch_run = 1'b0;
    expect_true("RUN rose once after each reset", run_rises >= 150);
    write_ok(CTRL, 32'h0);
    host_run = 1'b0;
    check_config();

    // With the synchronizers bypassed, a register reset between two clk_reg
    // edges clears the register file by itself
    section = "Register reset in test mode";
    write_config(32'h0000_7777, 32'h0002_0000, 32'd5, 32'd55, 32'd7);
    test_mode = 1'b1;
    @(posedge clk_reg);
    #2;
    rst_reg_n = 1'b0;
    #2;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    test_mode = 1'b0;
    forget_host_values();
    wait_forced_copy();
    read_expect(STATUS, 32'h1);
    check_config();

    $display("bridge_tb: %0d checks, %0d failed", checks, errors);
    if (errors != 0) begin
      $error("bridge_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("bridge_tb timed out");
    $finish;
  end

endmodule
