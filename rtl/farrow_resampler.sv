// Farrow resampler of both detectors and the ordered front-end event outputs.
module farrow_resampler #(
  parameter int SPAN = 6               // most words accepted while a word crosses the tracker
) (
  input  logic        clk,             // gated pipeline clock
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [13:0] word_dx,
  input  logic [13:0] word_dy,
  input  logic        trk_word,
  input  logic        trk_point,
  input  logic [15:0] trk_mu,
  input  logic        trk_overrun,
  input  logic        trk_end,
  input  logic        trk_restart,
  input  logic        trk_start,
  input  logic        trk_state,
  input  logic        trk_ready,
  output logic        ev_point,
  output logic [15:0] ev_x,
  output logic [15:0] ev_y,
  output logic        ev_overrun,
  output logic        ev_end,
  output logic        ev_restart,
  output logic        ev_start,
  output logic        ev_state,
  output logic        ev_ready
);

  localparam int DEPTH = SPAN + 10;
  localparam int LATENCY = 4;

  // DETECTOR DELAY LINE
  // samples[k] holds the detectors of the k-th newest word. The tracker
  // announces word w a fixed number of cycles after word w+11 was shifted
  // in, and in_flight counts that word and the words shifted in since, so
  // v[w+1] sits at tap in_flight + 9.
  logic [27:0] samples [DEPTH];
  logic [3:0]  in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) samples[k] <= 28'd0;
    end else if (word_valid) begin
      samples[0] <= {word_dy, word_dx};
      for (int k = 1; k < DEPTH; k++) samples[k] <= samples[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else if (word_valid && !trk_word) begin
      in_flight <= in_flight + 4'd1;
    end else if (trk_word && !word_valid) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  // Word count in flight stays within the delay line
  always_ff @(posedge clk) begin
    if (rst_n && trk_word) begin
      assert (in_flight >= 4'd1 && in_flight <= 4'(SPAN));
    end
  end

  logic [27:0] newest;

  always_comb begin
    newest = samples[10];
    for (int k = 2; k <= SPAN; k++) begin
      if (in_flight == 4'(k)) newest = samples[k+9];
    end
  end

  // WORD WINDOW
  logic [27:0] window [3];              // v[w], v[w-1], v[w-2] of the word before

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) window[k] <= 28'd0;
    end else if (trk_word) begin
      window[0] <= newest;
      window[1] <= window[0];
      window[2] <= window[1];
    end
  end

  // MU DELAY
  logic [15:0] mu_delay [2];

  always_ff @(posedge clk) begin
    mu_delay[0] <= trk_mu;
    mu_delay[1] <= mu_delay[0];
  end

  // INTERPOLATORS
  farrow_detector u_detector_x (
    .clk      (clk),
    .load     (trk_word),
    .s0       (window[2][13:0]),
    .s1       (window[1][13:0]),
    .s2       (window[0][13:0]),
    .s3       (newest[13:0]),
    .mu_step1 (trk_mu),
    .mu_step2 (mu_delay[0]),
    .mu_step3 (mu_delay[1]),
    .point    (ev_x)
  );

  farrow_detector u_detector_y (
    .clk      (clk),
    .load     (trk_word),
    .s0       (window[2][27:14]),
    .s1       (window[1][27:14]),
    .s2       (window[0][27:14]),
    .s3       (newest[27:14]),
    .mu_step1 (trk_mu),
    .mu_step2 (mu_delay[0]),
    .mu_step3 (mu_delay[1]),
    .point    (ev_y)
  );

  // EVENTS
  logic [6:0] events [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LATENCY; k++) events[k] <= 7'd0;
    end else begin
      events[0] <= {trk_point, trk_overrun, trk_end, trk_restart, trk_start, trk_state, trk_ready};
      for (int k = 1; k < LATENCY; k++) events[k] <= events[k-1];
    end
  end

  assign ev_point   = events[LATENCY-1][6];
  assign ev_overrun = events[LATENCY-1][5];
  assign ev_end     = events[LATENCY-1][4];
  assign ev_restart = events[LATENCY-1][3];
  assign ev_start   = events[LATENCY-1][2];
  assign ev_state   = events[LATENCY-1][1];
  assign ev_ready   = events[LATENCY-1][0];

endmodule
