// Both copies power up in the same state, which is otherwise free
`define SAME(path) \
  if (!started) assume (a.path == b.path); \
  assert (a.path == b.path);

// A word of markers whose state bit may differ while its marker bit is low
`define MARKED(path, marker, state) \
  if (!started) assume (a.path == b.path); \
  assert (((a.path ^ b.path) & ~(1 << state)) == 0); \
  assert (!a.path[marker] || a.path[state] == b.path[state]);

`define STARTED \
  logic started = 1'b0; \
  always_ff @(posedge clk) started <= 1'b1;

// INPUT STAGE
// The RTL (a) and the mutant (b) on the same inputs
module input_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_adc_tvalid,
  input  logic [47:0] s_adc_tdata,
  input  logic [1:0]  s_adc_tuser,
  input  logic        s_adc_tlast,
  input  logic        pending
);

  typedef struct packed {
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
  } ports_t;

  localparam ports_t STATE = '{word_state: 1'b1, default: '0};

  ports_t out_a;
  ports_t out_b;

  `STARTED

  adc_input a (
    .clk, .rst_n, .scan_en, .s_adc_tvalid, .s_adc_tdata, .s_adc_tuser, .s_adc_tlast, .pending,
    .pipe_clk     (),
    .word_valid   (out_a.word_valid),
    .word_x       (out_a.word_x),
    .word_dx      (out_a.word_dx),
    .word_dy      (out_a.word_dy),
    .word_first   (out_a.word_first),
    .word_state   (out_a.word_state),
    .word_ready   (out_a.word_ready),
    .word_last    (out_a.word_last),
    .word_restart (out_a.word_restart),
    .dropped      (out_a.dropped)
  );

  adc_input_mutant b (
    .clk, .rst_n, .scan_en, .s_adc_tvalid, .s_adc_tdata, .s_adc_tuser, .s_adc_tlast, .pending,
    .pipe_clk     (),
    .word_valid   (out_b.word_valid),
    .word_x       (out_b.word_x),
    .word_dx      (out_b.word_dx),
    .word_dy      (out_b.word_dy),
    .word_first   (out_b.word_first),
    .word_state   (out_b.word_state),
    .word_ready   (out_b.word_ready),
    .word_last    (out_b.word_last),
    .word_restart (out_b.word_restart),
    .dropped      (out_b.dropped)
  );

  always_comb begin
    // PORTS
    // The gated clocks come from identical gate cells on the same clock and
    // scan enable, so equal enables stand for equal clocks.
    if (!started) assume (out_a == out_b);
    assert (((out_a ^ out_b) & ~STATE) == 0);
    assert (!out_a.word_first || out_a.word_state == out_b.word_state);
    `SAME(pipe_enable)

    // REGISTERS
    `SAME(in_valid)
    `SAME(in_first)
    `SAME(in_state)
    `SAME(in_last)
    `SAME(in_x)
    `SAME(in_dx)
    `SAME(in_dy)
    `SAME(held_first)
    if (!started) assume (a.held_state == b.held_state);
    assert (!a.held_first || a.held_state == b.held_state);
    `SAME(idle_cycles)
    `SAME(stopped)
    `SAME(streaming)
    `SAME(word_count)
    `SAME(last_accepted)
    `SAME(drain)
  end

endmodule

// The input stage's kit clock gate stays a black box
(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule

// TRACKER AND RESAMPLER
// Two copies of the RTL, clocked once for each tick of the gated clock
module pipeline_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg_grid_step,
  input  logic [31:0] cfg_grid_start,
  input  logic        word_valid,
  input  logic [13:0] word_x,
  input  logic [13:0] word_dx,
  input  logic [13:0] word_dy,
  input  logic        word_first,
  input  logic        word_state,
  input  logic        word_ready,
  input  logic        word_last,
  input  logic        word_restart,
  output logic        pending,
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

  logic        trk_word;
  logic        trk_point;
  logic [15:0] trk_mu;
  logic        trk_overrun;
  logic        trk_end;
  logic        trk_restart;
  logic        trk_start;
  logic        trk_state;
  logic        trk_ready;

  phase_tracker u_phase_tracker (
    .clk, .rst_n, .cfg_grid_step, .cfg_grid_start, .word_valid, .word_x, .word_first,
    .word_state, .word_ready, .word_last, .word_restart, .trk_word, .trk_point, .trk_mu,
    .trk_overrun, .trk_end, .trk_restart, .trk_start, .trk_state, .trk_ready, .pending
  );

  farrow_resampler u_farrow_resampler (
    .clk, .rst_n, .word_valid, .word_dx, .word_dy, .trk_word, .trk_point, .trk_mu,
    .trk_overrun, .trk_end, .trk_restart, .trk_start, .trk_state, .trk_ready, .ev_point,
    .ev_x, .ev_y, .ev_overrun, .ev_end, .ev_restart, .ev_start, .ev_state, .ev_ready
  );

endmodule

module pipeline_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg_grid_step,
  input  logic [31:0] cfg_grid_start,
  input  logic        word_valid,
  input  logic [13:0] word_x,
  input  logic [13:0] word_dx,
  input  logic [13:0] word_dy,
  input  logic        word_first,
  input  logic        word_state_a,
  input  logic        word_state_b,
  input  logic        word_ready,
  input  logic        word_last,
  input  logic        word_restart
);

  typedef struct packed {
    logic        pending;
    logic        ev_point;
    logic [15:0] ev_x;
    logic [15:0] ev_y;
    logic        ev_overrun;
    logic        ev_end;
    logic        ev_restart;
    logic        ev_start;
    logic        ev_state;
    logic        ev_ready;
  } ports_t;

  localparam ports_t STATE = '{ev_state: 1'b1, default: '0};

  ports_t out_a;
  ports_t out_b;

  `STARTED

  pipeline_copy a (
    .clk, .rst_n, .cfg_grid_step, .cfg_grid_start, .word_valid, .word_x, .word_dx, .word_dy,
    .word_first, .word_ready, .word_last, .word_restart,
    .word_state (word_state_a),
    .pending    (out_a.pending),
    .ev_point   (out_a.ev_point),
    .ev_x       (out_a.ev_x),
    .ev_y       (out_a.ev_y),
    .ev_overrun (out_a.ev_overrun),
    .ev_end     (out_a.ev_end),
    .ev_restart (out_a.ev_restart),
    .ev_start   (out_a.ev_start),
    .ev_state   (out_a.ev_state),
    .ev_ready   (out_a.ev_ready)
  );

  pipeline_copy b (
    .clk, .rst_n, .cfg_grid_step, .cfg_grid_start, .word_valid, .word_x, .word_dx, .word_dy,
    .word_first, .word_ready, .word_last, .word_restart,
    .word_state (word_state_b),
    .pending    (out_b.pending),
    .ev_point   (out_b.ev_point),
    .ev_x       (out_b.ev_x),
    .ev_y       (out_b.ev_y),
    .ev_overrun (out_b.ev_overrun),
    .ev_end     (out_b.ev_end),
    .ev_restart (out_b.ev_restart),
    .ev_start   (out_b.ev_start),
    .ev_state   (out_b.ev_state),
    .ev_ready   (out_b.ev_ready)
  );

  always_comb begin
    // WORDS AS THE INPUT STAGE GIVES THEM
    assume (!word_first || word_state_a == word_state_b);

    // PORTS
    if (!started) assume (out_a == out_b);
    assert (((out_a ^ out_b) & ~STATE) == 0);
    assert (!out_a.ev_start || out_a.ev_state == out_b.ev_state);

    // MARKER DELAY LINE
    for (int k = 0; k < 11; k++) begin
      `MARKED(u_phase_tracker.markers[k], 4, 3)
    end

    // HILBERT FILTER
    `SAME(u_phase_tracker.u_hilbert.history)
    `SAME(u_phase_tracker.u_hilbert.valid1)
    `MARKED(u_phase_tracker.u_hilbert.tag1, 4, 3)
    `SAME(u_phase_tracker.u_hilbert.x1)
    `SAME(u_phase_tracker.u_hilbert.diff1)
    `SAME(u_phase_tracker.u_hilbert.out_x)
    `SAME(u_phase_tracker.u_hilbert.out_q)
    `SAME(u_phase_tracker.u_hilbert.out_valid)
    `MARKED(u_phase_tracker.u_hilbert.out_tag, 4, 3)

    // CORDIC
    for (int s = 1; s <= 5; s++) begin
      `SAME(u_phase_tracker.u_cordic.valid[s])
      `MARKED(u_phase_tracker.u_cordic.tag[s], 4, 3)
      `SAME(u_phase_tracker.u_cordic.xs[s])
      `SAME(u_phase_tracker.u_cordic.ys[s])
      `SAME(u_phase_tracker.u_cordic.zs[s])
    end

    // GRID
    `SAME(u_phase_tracker.u_grid.word_present)
    `SAME(u_phase_tracker.u_grid.word_first)
    if (!started) assume (a.u_phase_tracker.u_grid.word_state == b.u_phase_tracker.u_grid.word_state);
    assert (!a.u_phase_tracker.u_grid.word_first
            || a.u_phase_tracker.u_grid.word_state == b.u_phase_tracker.u_grid.word_state);
    `SAME(u_phase_tracker.u_grid.word_ready)
    `SAME(u_phase_tracker.u_grid.word_last)
    `SAME(u_phase_tracker.u_grid.word_restart)
    `SAME(u_phase_tracker.u_grid.word_cycle)
    `SAME(u_phase_tracker.u_grid.issued)
    `SAME(u_phase_tracker.u_grid.sweep_open)
    `SAME(u_phase_tracker.u_grid.phase_last)
    `SAME(u_phase_tracker.u_grid.delta_last)
    `SAME(u_phase_tracker.u_grid.accum)
    `SAME(u_phase_tracker.u_grid.accum_prev)
    `SAME(u_phase_tracker.u_grid.grid)
    `SAME(u_phase_tracker.u_grid.out_word)
    `SAME(u_phase_tracker.u_grid.out_point)
    `SAME(u_phase_tracker.u_grid.out_num)
    `SAME(u_phase_tracker.u_grid.out_den)
    `SAME(u_phase_tracker.u_grid.out_overrun)
    `SAME(u_phase_tracker.u_grid.out_end)
    `SAME(u_phase_tracker.u_grid.out_restart)
    `SAME(u_phase_tracker.u_grid.out_start)
    if (!started) assume (a.u_phase_tracker.u_grid.out_state == b.u_phase_tracker.u_grid.out_state);
    assert (!a.u_phase_tracker.u_grid.out_start
            || a.u_phase_tracker.u_grid.out_state == b.u_phase_tracker.u_grid.out_state);
    `SAME(u_phase_tracker.u_grid.out_ready)

    // DIVIDER
    for (int s = 1; s <= 4; s++) begin
      `MARKED(u_phase_tracker.u_divider.tag[s], 2, 1)
      `SAME(u_phase_tracker.u_divider.den[s])
      `SAME(u_phase_tracker.u_divider.rem[s])
      `SAME(u_phase_tracker.u_divider.quotient[s])
    end

    // DELAY LINES AND EVENTS
    `SAME(u_farrow_resampler.samples)
    `SAME(u_farrow_resampler.in_flight)
    `SAME(u_farrow_resampler.window)
    `SAME(u_farrow_resampler.mu_delay)
    for (int k = 0; k < 4; k++) begin
      `MARKED(u_farrow_resampler.events[k], 2, 1)
    end

    // DETECTORS
    `SAME(u_farrow_resampler.u_detector_x.c3)
    `SAME(u_farrow_resampler.u_detector_x.c2)
    `SAME(u_farrow_resampler.u_detector_x.c1)
    `SAME(u_farrow_resampler.u_detector_x.c0)
    `SAME(u_farrow_resampler.u_detector_x.c1_step2)
    `SAME(u_farrow_resampler.u_detector_x.c0_step2)
    `SAME(u_farrow_resampler.u_detector_x.c0_step3)
    `SAME(u_farrow_resampler.u_detector_x.sum2)
    `SAME(u_farrow_resampler.u_detector_x.sum1)
    `SAME(u_farrow_resampler.u_detector_x.sum0)
    `SAME(u_farrow_resampler.u_detector_x.point)
    `SAME(u_farrow_resampler.u_detector_y.c3)
    `SAME(u_farrow_resampler.u_detector_y.c2)
    `SAME(u_farrow_resampler.u_detector_y.c1)
    `SAME(u_farrow_resampler.u_detector_y.c0)
    `SAME(u_farrow_resampler.u_detector_y.c1_step2)
    `SAME(u_farrow_resampler.u_detector_y.c0_step2)
    `SAME(u_farrow_resampler.u_detector_y.c0_step3)
    `SAME(u_farrow_resampler.u_detector_y.sum2)
    `SAME(u_farrow_resampler.u_detector_y.sum1)
    `SAME(u_farrow_resampler.u_detector_y.sum0)
    `SAME(u_farrow_resampler.u_detector_y.point)
  end

endmodule

// SPAN CONTROL
// Two copies of the RTL on the same events but for their state
module control_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_point,
  input  logic        ev_overrun,
  input  logic        ev_end,
  input  logic        ev_restart,
  input  logic        ev_start,
  input  logic        ev_state_a,
  input  logic        ev_state_b,
  input  logic        ev_ready,
  input  logic        run,
  input  logic [11:0] wr_count,
  input  logic        job_done,
  input  logic        jones_done
);

  typedef struct packed {
    logic       wr_enable;
    logic       wr_pair;
    logic       wr_clear;
    logic       job_start;
    logic [1:0] job_record;
    logic       jones_start;
    logic       cfg_capture;
    logic [1:0] own_rec_engine;
    logic       own_out_jones;
    logic       idle;
    logic       busy;
    logic       skipped;
    logic       abandoned;
    logic       span_done;
  } ports_t;

  ports_t out_a;
  ports_t out_b;

  `STARTED

  span_control a (
    .clk, .rst_n, .ev_point, .ev_overrun, .ev_end, .ev_restart, .ev_start, .ev_ready, .run,
    .wr_count, .job_done, .jones_done,
    .ev_state       (ev_state_a),
    .wr_enable      (out_a.wr_enable),
    .wr_pair        (out_a.wr_pair),
    .wr_clear       (out_a.wr_clear),
    .job_start      (out_a.job_start),
    .job_record     (out_a.job_record),
    .jones_start    (out_a.jones_start),
    .cfg_capture    (out_a.cfg_capture),
    .own_rec_engine (out_a.own_rec_engine),
    .own_out_jones  (out_a.own_out_jones),
    .idle           (out_a.idle),
    .busy           (out_a.busy),
    .skipped        (out_a.skipped),
    .abandoned      (out_a.abandoned),
    .span_done      (out_a.span_done)
  );

  span_control b (
    .clk, .rst_n, .ev_point, .ev_overrun, .ev_end, .ev_restart, .ev_start, .ev_ready, .run,
    .wr_count, .job_done, .jones_done,
    .ev_state       (ev_state_b),
    .wr_enable      (out_b.wr_enable),
    .wr_pair        (out_b.wr_pair),
    .wr_clear       (out_b.wr_clear),
    .job_start      (out_b.job_start),
    .job_record     (out_b.job_record),
    .jones_start    (out_b.jones_start),
    .cfg_capture    (out_b.cfg_capture),
    .own_rec_engine (out_b.own_rec_engine),
    .own_out_jones  (out_b.own_out_jones),
    .idle           (out_b.idle),
    .busy           (out_b.busy),
    .skipped        (out_b.skipped),
    .abandoned      (out_b.abandoned),
    .span_done      (out_b.span_done)
  );

  always_comb begin
    // EVENTS AS THE RESAMPLER GIVES THEM
    assume (!ev_start || ev_state_a == ev_state_b);

    // PORTS AND REGISTERS
    assert (out_a == out_b);
    `SAME(state)
    `SAME(job_start)
    `SAME(job_record)
    `SAME(jones_start)
    `SAME(skipped)
    `SAME(abandoned)
    `SAME(span_done)
  end

endmodule
