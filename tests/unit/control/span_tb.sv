`timescale 1ns / 1ps

module span_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS
  logic        run = 1'b0;
  logic        ev_point = 1'b0;
  logic [15:0] ev_x = '0;
  logic [15:0] ev_y = '0;
  logic        ev_overrun = 1'b0;
  logic        ev_end = 1'b0;
  logic        ev_restart = 1'b0;
  logic        ev_start = 1'b0;
  logic        ev_state = 1'b0;
  logic        ev_ready = 1'b0;
  logic        job_done = 1'b0;
  logic        jones_done = 1'b0;

  // UNITS UNDER TEST
  logic             wr_enable;
  logic             wr_pair;
  logic             wr_clear;
  logic [11:0]      wr_count;
  logic             job_start;
  logic [1:0]       job_record;
  logic             jones_start;
  logic             cfg_capture;
  logic [1:0]       own_rec_engine;
  logic             own_out_jones;
  logic             idle;
  logic             busy;
  logic             skipped;
  logic             abandoned;
  logic             span_done;
  logic [3:0]       rec_men;
  logic [3:0]       rec_wen;
  logic [3:0][9:0]  rec_addr;
  logic [3:0][31:0] rec_din;
  logic [3:0][31:0] rec_bm;

  span_control u_span_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .ev_point       (ev_point),
    .ev_overrun     (ev_overrun),
    .ev_end         (ev_end),
    .ev_restart     (ev_restart),
    .ev_start       (ev_start),
    .ev_state       (ev_state),
    .ev_ready       (ev_ready),
    .run            (run),
    .wr_enable      (wr_enable),
    .wr_pair        (wr_pair),
    .wr_clear       (wr_clear),
    .wr_count       (wr_count),
    .job_start      (job_start),
    .job_record     (job_record),
    .job_done       (job_done),
    .jones_start    (jones_start),
    .jones_done     (jones_done),
    .cfg_capture    (cfg_capture),
    .own_rec_engine (own_rec_engine),
    .own_out_jones  (own_out_jones),
    .idle           (idle),
    .busy           (busy),
    .skipped        (skipped),
    .abandoned      (abandoned),
    .span_done      (span_done)
  );

  record_writer u_record_writer (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_point  (ev_point),
    .ev_x      (ev_x),
    .ev_y      (ev_y),
    .wr_enable (wr_enable),
    .wr_pair   (wr_pair),
    .wr_clear  (wr_clear),
    .wr_count  (wr_count),
    .rec_men   (rec_men),
    .rec_wen   (rec_wen),
    .rec_addr  (rec_addr),
    .rec_din   (rec_din),
    .rec_bm    (rec_bm)
  );

  // CHECKS
  int checks;
  int errors;
  int line;

  function automatic void compare(string what, int got, int want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors <= 40) begin
        $display("FAIL vector %0d %s: got 0x%0h, want 0x%0h", line, what, got, want);
      end
    end
  endfunction

  // VECTOR REPLAY
  // Inputs are applied after the rising edge and outputs compared before the
  // next one, so combinational outputs see this cycle's events.
  string path;
  int    file;
  int    fields;
  int    counts [3];
  int    in_run, in_point, in_x, in_y, in_overrun, in_end, in_restart, in_start;
  int    in_state, in_ready, in_job_done, in_jones_done;
  int    x_enable, x_pair, x_clear, x_count, x_job_start, x_job_record, x_jones_start;
  int    x_capture, x_own_rec, x_own_out, x_idle, x_busy, x_skipped, x_abandoned;
  int    x_span_done, x_men, x_addr, x_upper;

  initial begin
    checks = 0;
    errors = 0;
    line = 0;
    counts = '{0, 0, 0};
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "span_tb needs +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "span_tb cannot open %s", path);
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       in_run, in_point, in_x, in_y, in_overrun, in_end, in_restart, in_start,
                       in_state, in_ready, in_job_done, in_jones_done,
                       x_enable, x_pair, x_clear, x_count, x_job_start, x_job_record, x_jones_start,
                       x_capture, x_own_rec, x_own_out, x_idle, x_busy, x_skipped, x_abandoned,
                       x_span_done, x_men, x_addr, x_upper);
      if (fields != 30) begin
        if (fields > 0) begin
          $fatal(1, "span_tb: vector %0d has %0d fields", line, fields);
        end
        break;
      end

      @(posedge clk);
      #1;
      run        = in_run[0];
      ev_point   = in_point[0];
      ev_x       = in_x[15:0];
      ev_y       = in_y[15:0];
      ev_overrun = in_overrun[0];
      ev_end     = in_end[0];
      ev_restart = in_restart[0];
      ev_start   = in_start[0];
      ev_state   = in_state[0];
      ev_ready   = in_ready[0];
      job_done   = in_job_done[0];
      jones_done = in_jones_done[0];
      #3;

      compare("wr_enable", wr_enable, x_enable);
      compare("wr_pair", wr_pair, x_pair);
      compare("wr_clear", wr_clear, x_clear);
      compare("wr_count", wr_count, x_count);
      compare("job_start", job_start, x_job_start);
      if (x_job_start != 0) begin
        compare("job_record", job_record, x_job_record);
      end
      compare("jones_start", jones_start, x_jones_start);
      compare("cfg_capture", cfg_capture, x_capture);
      compare("own_rec_engine", own_rec_engine, x_own_rec);
      compare("own_out_jones", own_out_jones, x_own_out);
      compare("idle", idle, x_idle);
      compare("busy", busy, x_busy);
      compare("skipped", skipped, x_skipped);
      compare("abandoned", abandoned, x_abandoned);
      compare("span_done", span_done, x_span_done);
      compare("rec_men", rec_men, x_men);
      for (int r = 0; r < 4; r++) begin
        if (x_men[r]) begin
          compare("rec_wen", rec_wen[r], 1);
          compare("rec_addr", rec_addr[r], x_addr);
          compare("rec_bm", rec_bm[r], x_upper ? 32'hFFFF_0000 : 32'h0000_FFFF);
          compare("rec_din", rec_din[r], r % 2 ? {in_y[15:0], in_y[15:0]} : {in_x[15:0], in_x[15:0]});
        end
      end
      counts[0] += x_skipped;
      counts[1] += x_abandoned;
      counts[2] += x_span_done;
      line++;
    end
    $fclose(file);

    if (line == 0) begin
      $fatal(1, "span_tb: no vectors in %s", path);
    end
    $display("span_tb: %0d cycles, %0d skipped, %0d abandoned, %0d spans", line, counts[0], counts[1], counts[2]);
    $display("span_tb: %0d checks, %0d failed", checks, errors);
    if (errors != 0) begin
      $error("span_tb failed");
    end
    $finish;
  end

endmodule
