// Phase unwrapping and the grid-crossing recurrence of the phase tracker.
module tracker_grid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg_grid_step,
  input  logic [31:0] cfg_grid_start,
  input  logic        in_valid,       // phase of the next word
  input  logic [15:0] in_phase,
  input  logic        in_first,
  input  logic        in_state,
  input  logic        in_ready,
  input  logic        in_last,
  input  logic        in_restart,
  input  logic        in_stopped,     // the phase takes words from after a stop
  output logic        out_word,       // the next word's window opens
  output logic        out_point,
  output logic [14:0] out_num,
  output logic [14:0] out_den,
  output logic        out_overrun,
  output logic        out_end,
  output logic        out_restart,
  output logic        out_start,
  output logic        out_state,
  output logic        out_ready,
  output logic        pending         // a crossing of the current word is still open
);

  // CURRENT WORD
  logic        word_present;
  logic        word_first;
  logic        word_state;
  logic        word_ready;
  logic        word_last;
  logic        word_restart;
  logic [6:0]  word_cycle;            // cycles since the word became the newest, up to 64
  logic [1:0]  issued;
  logic        sweep_open;
  logic [15:0] phase_last;
  logic [14:0] delta_last;            // P[w] - P[w-1], as far as a point needs
  logic [31:0] accum;                 // P[w]
  logic [31:0] accum_prev;            // P[w-1]
  logic [31:0] grid;                  // G

  logic [15:0] delta;
  logic        crossing;
  logic        take;

  assign delta    = in_phase - phase_last;
  assign crossing = word_present && !word_first && !word_cycle[6] && ($signed(accum) > $signed(grid));
  assign take     = crossing && ($signed(grid) >= $signed(accum_prev)) && !issued[1];
  assign pending  = crossing;

  // UNWRAP AND ACCUMULATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_present <= 1'b0;
      word_first   <= 1'b0;
      word_state   <= 1'b0;
      word_ready   <= 1'b0;
      word_last    <= 1'b0;
      word_restart <= 1'b0;
      phase_last   <= 16'd0;
      delta_last   <= 15'd0;
      accum        <= 32'd0;
      accum_prev   <= 32'd0;
    end else if (in_valid) begin
      word_present <= 1'b1;
      word_first   <= in_first;
      word_state   <= in_state;
      word_ready   <= in_ready;
      word_last    <= in_last;
      word_restart <= in_restart;
      phase_last   <= in_phase;
      delta_last   <= delta[14:0];
      accum_prev   <= accum;
      accum        <= in_first ? {16'd0, in_phase} : accum + {{16{delta[15]}}, delta};
    end
  end

  // WINDOW OF THE CURRENT WORD
  // Crossings are checked for at most 64 cycles, the length of a stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_cycle <= 7'd0;
      issued     <= 2'd0;
    end else if (in_valid) begin
      word_cycle <= 7'd0;
      issued     <= 2'd0;
    end else begin
      if (!word_cycle[6]) word_cycle <= word_cycle + 7'd1;
      if (take) issued <= issued + 2'd1;
    end
  end

  // GRID RECURRENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid <= 32'd0;
    end else if (in_valid && in_first) begin
      grid <= cfg_grid_start;
    end else if (crossing) begin
      grid <= grid + cfg_grid_step;
    end
  end

  // SWEEP MARKERS
  // A first word has no crossings, so its restart and start go out in the
  // first cycle of its window, and its tlast is not used. Any other word has
  // its end and restart go out when its window closes, after its last
  // crossing. The first word whose phase reaches past a stop gives a restart
  // as it arrives, ahead of its own crossings, so that no point taken from
  // after the stop counts toward a record; its restart word gives one again.
  logic opening;
  logic closing;
  logic end_now;
  logic restart_now;
  logic stop_now;
  logic start_now;

  assign opening     = word_present && word_first && word_cycle == 7'd0;
  assign closing     = in_valid && word_present && !word_first;
  assign end_now     = sweep_open && word_last && closing;
  assign restart_now = word_restart && (opening || closing);
  assign stop_now    = in_valid && in_stopped;
  assign start_now   = opening;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_open <= 1'b0;
    end else if (start_now) begin
      sweep_open <= 1'b1;
    end else if (end_now) begin
      sweep_open <= 1'b0;
    end
  end

  // EVENTS
  // One bundle a cycle, whose flags already stand in the order point,
  // overrun, end, restart, start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word    <= 1'b0;
      out_point   <= 1'b0;
      out_overrun <= 1'b0;
      out_end     <= 1'b0;
      out_restart <= 1'b0;
      out_start   <= 1'b0;
      out_state   <= 1'b0;
      out_ready   <= 1'b0;
    end else begin
      out_word    <= in_valid;
      out_point   <= take && sweep_open;
      out_overrun <= crossing && !take && sweep_open;
      out_end     <= end_now;
      out_restart <= restart_now || stop_now;
      out_start   <= start_now;
      out_state   <= word_state;
      out_ready   <= word_ready;
    end
  end

  // A point has 0 <= num < den < 2**15, so 15 bits of each difference suffice.
  always_ff @(posedge clk) begin
    out_num <= grid[14:0] - accum_prev[14:0];
    out_den <= delta_last;
  end

endmodule
