// Phase tracker: auxiliary phase, grid crossings and their fractional positions.
module phase_tracker (
  input  logic        clk,             // gated pipeline clock
  input  logic        rst_n,
  input  logic [31:0] cfg_grid_step,
  input  logic [31:0] cfg_grid_start,
  input  logic        word_valid,
  input  logic [13:0] word_x,
  input  logic        word_first,
  input  logic        word_state,
  input  logic        word_ready,
  input  logic        word_last,
  input  logic        word_restart,
  output logic        trk_word,        // window of a word opens, one cycle ahead of its points
  output logic        trk_point,
  output logic [15:0] trk_mu,
  output logic        trk_overrun,
  output logic        trk_end,
  output logic        trk_restart,
  output logic        trk_start,
  output logic        trk_state,
  output logic        trk_ready,
  output logic        pending          // a crossing is still to be counted
);

  // MARKER DELAY LINE
  // The markers wait for the Hilbert filter's centre word, 11 words behind
  // the word on the input.
  logic [4:0] markers [11];             // first, state, ready, last, restart

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 11; k++) markers[k] <= 5'd0;
    end else if (word_valid) begin
      markers[0] <= {word_first, word_state, word_ready, word_last, word_restart};
      for (int k = 1; k < 11; k++) markers[k] <= markers[k-1];
    end
  end

  // HILBERT FILTER
  // The word on the input is the first whose neighbours reach past the
  // centre word, so a restart there marks the centre word as stopped: its
  // phase and every later one until the restart word take words from after
  // the stop.
  logic        hil_valid;
  logic [5:0]  hil_tag;
  logic [13:0] hil_x;
  logic [17:0] hil_q;

  tracker_hilbert #(
    .TAG_WIDTH (6)
  ) u_hilbert (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (word_valid),
    .in_x      (word_x),
    .in_tag    ({markers[10], word_restart}),
    .out_valid (hil_valid),
    .out_tag   (hil_tag),
    .out_x     (hil_x),
    .out_q     (hil_q)
  );

  // CORDIC
  logic        cor_valid;
  logic [5:0]  cor_tag;
  logic [15:0] cor_phase;

  tracker_cordic #(
    .TAG_WIDTH (6)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (hil_valid),
    .in_tag    (hil_tag),
    .in_x      (hil_x),
    .in_q      (hil_q),
    .out_valid (cor_valid),
    .out_tag   (cor_tag),
    .out_phase (cor_phase)
  );

  // GRID CROSSINGS
  logic        grid_word;
  logic        grid_point;
  logic [14:0] grid_num;
  logic [14:0] grid_den;
  logic        grid_overrun;
  logic        grid_end;
  logic        grid_restart;
  logic        grid_start;
  logic        grid_state;
  logic        grid_ready;
  logic        grid_pending;

  tracker_grid u_grid (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_grid_step  (cfg_grid_step),
    .cfg_grid_start (cfg_grid_start),
    .in_valid       (cor_valid),
    .in_phase       (cor_phase),
    .in_first       (cor_tag[5]),
    .in_state       (cor_tag[4]),
    .in_ready       (cor_tag[3]),
    .in_last        (cor_tag[2]),
    .in_restart     (cor_tag[1]),
    .in_stopped     (cor_tag[0]),
    .out_word       (grid_word),
    .out_point      (grid_point),
    .out_num        (grid_num),
    .out_den        (grid_den),
    .out_overrun    (grid_overrun),
    .out_end        (grid_end),
    .out_restart    (grid_restart),
    .out_start      (grid_start),
    .out_state      (grid_state),
    .out_ready      (grid_ready),
    .pending        (grid_pending)
  );

  // FRACTIONAL POSITION
  logic [7:0] div_tag;

  tracker_divider #(
    .STAGE_BITS (4),
    .TAG_WIDTH  (8)
  ) u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_tag  ({grid_word, grid_point, grid_overrun, grid_end, grid_restart,
               grid_start, grid_state, grid_ready}),
    .in_num  (grid_num),
    .in_den  (grid_den),
    .out_tag (div_tag),
    .out_mu  (trk_mu)
  );

  assign trk_word    = div_tag[7];
  assign trk_point   = div_tag[6];
  assign trk_overrun = div_tag[5];
  assign trk_end     = div_tag[4];
  assign trk_restart = div_tag[3];
  assign trk_start   = div_tag[2];
  assign trk_state   = div_tag[1];
  assign trk_ready   = div_tag[0];

  assign pending = grid_pending;

endmodule
