// Front-end unit testbench: ADC words in, the ordered event stream out to a file.
`timescale 1ns / 1ps

module tb_frontend;

  localparam int MAX_CYCLES = 1 << 17;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS
  logic [51:0] stimulus [MAX_CYCLES];   // valid, tlast, tuser[1:0], tdata
  string       stim_file;
  string       events_file;
  int          cycles;
  logic [31:0] grid_step;
  logic [31:0] grid_start;

  logic        s_adc_tvalid;
  logic [47:0] s_adc_tdata;
  logic [1:0]  s_adc_tuser;
  logic        s_adc_tlast;

  // DUT
  logic        pipe_clk;
  logic        pending;
  logic        word_valid;
  logic [13:0] word_x;
  logic [13:0] word_dx;
  logic [13:0] word_dy;
  logic        word_first;
  logic        word_state;
  logic        word_ready;
  logic        word_last;
  logic        word_restart;
  logic        dropped;
  logic        trk_word;
  logic        trk_point;
  logic [15:0] trk_mu;
  logic        trk_overrun;
  logic        trk_end;
  logic        trk_restart;
  logic        trk_start;
  logic        trk_state;
  logic        trk_ready;
  logic        ev_point;
  logic [15:0] ev_x;
  logic [15:0] ev_y;
  logic        ev_overrun;
  logic        ev_end;
  logic        ev_restart;
  logic        ev_start;
  logic        ev_state;
  logic        ev_ready;

  adc_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .s_adc_tvalid (s_adc_tvalid),
    .s_adc_tdata  (s_adc_tdata),
    .s_adc_tuser  (s_adc_tuser),
    .s_adc_tlast  (s_adc_tlast),
    .pending      (pending),
    .pipe_clk     (pipe_clk),
    .word_valid   (word_valid),
    .word_x       (word_x),
    .word_dx      (word_dx),
    .word_dy      (word_dy),
    .word_first   (word_first),
    .word_state   (word_state),
    .word_ready   (word_ready),
    .word_last    (word_last),
    .word_restart (word_restart),
    .dropped      (dropped)
  );

  phase_tracker u_tracker (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .cfg_grid_step  (grid_step),
    .cfg_grid_start (grid_start),
    .word_valid     (word_valid),
    .word_x         (word_x),
    .word_first     (word_first),
    .word_state     (word_state),
    .word_ready     (word_ready),
    .word_last      (word_last),
    .word_restart   (word_restart),
    .trk_word       (trk_word),
    .trk_point      (trk_point),
    .trk_mu         (trk_mu),
    .trk_overrun    (trk_overrun),
    .trk_end        (trk_end),
    .trk_restart    (trk_restart),
    .trk_start      (trk_start),
    .trk_state      (trk_state),
    .trk_ready      (trk_ready),
    .pending        (pending)
  );

  farrow_resampler u_resampler (
    .clk         (pipe_clk),
    .rst_n       (rst_n),
    .word_valid  (word_valid),
    .word_dx     (word_dx),
    .word_dy     (word_dy),
    .trk_word    (trk_word),
    .trk_point   (trk_point),
    .trk_mu      (trk_mu),
    .trk_overrun (trk_overrun),
    .trk_end     (trk_end),
    .trk_restart (trk_restart),
    .trk_start   (trk_start),
    .trk_state   (trk_state),
    .trk_ready   (trk_ready),
    .ev_point    (ev_point),
    .ev_x        (ev_x),
    .ev_y        (ev_y),
    .ev_overrun  (ev_overrun),
    .ev_end      (ev_end),
    .ev_restart  (ev_restart),
    .ev_start    (ev_start),
    .ev_state    (ev_state),
    .ev_ready    (ev_ready)
  );

  // EVENT LOG
  // Events of one cycle take effect in the order of the interface table.
  int events_fd;
  int dropped_count = 0;
  int gated_cycles = 0;
  bit logging = 1'b0;

  always @(negedge clk) begin
    if (logging) begin
      if (ev_point)   $fwrite(events_fd, "point %0d %0d\n", $signed(ev_x), $signed(ev_y));
      if (ev_overrun) $fwrite(events_fd, "overrun\n");
      if (ev_end)     $fwrite(events_fd, "end\n");
      if (ev_restart) $fwrite(events_fd, "restart\n");
      if (ev_start)   $fwrite(events_fd, "start %0d %0d\n", ev_state, ev_ready);
      if (dropped)    dropped_count++;
      if (!u_input.pipe_enable) gated_cycles++;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("events=%s", events_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("grid_step=%d", grid_step)
        || !$value$plusargs("grid_start=%d", grid_start)) begin
      $fatal(1, "tb_frontend: +stim, +events, +cycles, +grid_step and +grid_start are needed");
    end
    if (cycles > MAX_CYCLES) $fatal(1, "tb_frontend: %0d cycles is over the limit", cycles);
    $readmemh(stim_file, stimulus, 0, cycles - 1);
    events_fd = $fopen(events_file, "w");
    if (events_fd == 0) $fatal(1, "tb_frontend: cannot write %s", events_file);

    {s_adc_tvalid, s_adc_tlast, s_adc_tuser, s_adc_tdata} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    logging = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #1 {s_adc_tvalid, s_adc_tlast, s_adc_tuser, s_adc_tdata} = stimulus[c];
    end
    repeat (4) @(posedge clk);

    $fwrite(events_fd, "dropped %0d\n", dropped_count);
    $fclose(events_fd);
    $display("tb_frontend: %0d cycles, %0d with the pipeline clock stopped", cycles, gated_cycles);
    $finish;
  end

endmodule
