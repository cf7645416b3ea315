// Both copies power up in the same state, which is otherwise free
`define FRONT_STARTED \
  logic started = 1'b0; \
  always_ff @(posedge clk) started <= 1'b1;

`define FRONT_SAME(path) \
  if (!started) assume (a.path == b.path); \
  assert (a.path == b.path);

// Equal while copy a holds its qualifier high
`define FRONT_WHEN(qualifier, path) \
  if (!started) assume (a.path == b.path); \
  assert (!a.qualifier || a.path == b.path);

// INPUT STAGE
// The RTL (a) and the mutant (b) on the same inputs. The word outputs must
// agree whenever word_valid is high, every other output and register always.
module input_word_miter (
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
    logic [13:0] word_x;
    logic [13:0] word_dx;
    logic [13:0] word_dy;
    logic        word_first;
    logic        word_state;
    logic        word_ready;
    logic        word_last;
    logic        word_restart;
  } word_t;

  word_t word_a;
  word_t word_b;
  logic  valid_a;
  logic  valid_b;
  logic  dropped_a;
  logic  dropped_b;

  `FRONT_STARTED

  adc_input a (
    .clk, .rst_n, .scan_en, .s_adc_tvalid, .s_adc_tdata, .s_adc_tuser, .s_adc_tlast, .pending,
    .pipe_clk     (),
    .word_valid   (valid_a),
    .word_x       (word_a.word_x),
    .word_dx      (word_a.word_dx),
    .word_dy      (word_a.word_dy),
    .word_first   (word_a.word_first),
    .word_state   (word_a.word_state),
    .word_ready   (word_a.word_ready),
    .word_last    (word_a.word_last),
    .word_restart (word_a.word_restart),
    .dropped      (dropped_a)
  );

  adc_input_mutant b (
    .clk, .rst_n, .scan_en, .s_adc_tvalid, .s_adc_tdata, .s_adc_tuser, .s_adc_tlast, .pending,
    .pipe_clk     (),
    .word_valid   (valid_b),
    .word_x       (word_b.word_x),
    .word_dx      (word_b.word_dx),
    .word_dy      (word_b.word_dy),
    .word_first   (word_b.word_first),
    .word_state   (word_b.word_state),
    .word_ready   (word_b.word_ready),
    .word_last    (word_b.word_last),
    .word_restart (word_b.word_restart),
    .dropped      (dropped_b)
  );

  always_comb begin
    // PORTS
    // Equal enables on identical gate cells stand for equal gated clocks.
    if (!started) assume (word_a == word_b && valid_a == valid_b && dropped_a == dropped_b);
    assert (!valid_a || word_a == word_b);
    assert (valid_a == valid_b);
    assert (dropped_a == dropped_b);
    `FRONT_SAME(pipe_enable)

    // REGISTERS
    `FRONT_SAME(in_valid)
    `FRONT_SAME(in_first)
    `FRONT_SAME(in_state)
    `FRONT_SAME(in_last)
    `FRONT_SAME(in_x)
    `FRONT_SAME(in_dx)
    `FRONT_SAME(in_dy)
    `FRONT_SAME(held_first)
    `FRONT_SAME(held_state)
    `FRONT_SAME(idle_cycles)
    `FRONT_SAME(stopped)
    `FRONT_SAME(streaming)
    `FRONT_SAME(word_count)
    `FRONT_SAME(drain)
  end

endmodule

// GRID
// Two copies whose phase input may differ while in_valid is low
module grid_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cfg_grid_step,
  input  logic [31:0] cfg_grid_start,
  input  logic        in_valid,
  input  logic [15:0] in_phase_a,
  input  logic [15:0] in_phase_b,
  input  logic        in_first,
  input  logic        in_state,
  input  logic        in_ready,
  input  logic        in_last,
  input  logic        in_restart
);

  typedef struct packed {
    logic        out_word;
    logic        out_point;
    logic [14:0] out_num;
    logic [14:0] out_den;
    logic        out_overrun;
    logic        out_end;
    logic        out_restart;
    logic        out_start;
    logic        out_state;
    logic        out_ready;
    logic        pending;
  } ports_t;

  ports_t out_a;
  ports_t out_b;

  `FRONT_STARTED

  tracker_grid a (
    .clk, .rst_n, .cfg_grid_step, .cfg_grid_start, .in_valid, .in_first, .in_state, .in_ready, .in_last,
    .in_restart,
    .in_phase    (in_phase_a),
    .out_word    (out_a.out_word),
    .out_point   (out_a.out_point),
    .out_num     (out_a.out_num),
    .out_den     (out_a.out_den),
    .out_overrun (out_a.out_overrun),
    .out_end     (out_a.out_end),
    .out_restart (out_a.out_restart),
    .out_start   (out_a.out_start),
    .out_state   (out_a.out_state),
    .out_ready   (out_a.out_ready),
    .pending     (out_a.pending)
  );

  tracker_grid b (
    .clk, .rst_n, .cfg_grid_step, .cfg_grid_start, .in_valid, .in_first, .in_state, .in_ready, .in_last,
    .in_restart,
    .in_phase    (in_phase_b),
    .out_word    (out_b.out_word),
    .out_point   (out_b.out_point),
    .out_num     (out_b.out_num),
    .out_den     (out_b.out_den),
    .out_overrun (out_b.out_overrun),
    .out_end     (out_b.out_end),
    .out_restart (out_b.out_restart),
    .out_start   (out_b.out_start),
    .out_state   (out_b.out_state),
    .out_ready   (out_b.out_ready),
    .pending     (out_b.pending)
  );

  always_comb begin
    assume (!in_valid || in_phase_a == in_phase_b);

    if (!started) assume (out_a == out_b);
    assert (out_a == out_b);

    `FRONT_SAME(word_present)
    `FRONT_SAME(word_first)
    `FRONT_SAME(word_state)
    `FRONT_SAME(word_ready)
    `FRONT_SAME(word_last)
    `FRONT_SAME(word_restart)
    `FRONT_SAME(word_cycle)
    `FRONT_SAME(issued)
    `FRONT_SAME(sweep_open)
    `FRONT_SAME(phase_last)
    `FRONT_SAME(delta_last)
    `FRONT_SAME(accum)
    `FRONT_SAME(accum_prev)
    `FRONT_SAME(grid)
  end

endmodule

// RESAMPLER
// Two copies whose detector inputs may differ while word_valid is low
module resampler_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [13:0] word_dx_a,
  input  logic [13:0] word_dx_b,
  input  logic [13:0] word_dy_a,
  input  logic [13:0] word_dy_b,
  input  logic        trk_word,
  input  logic        trk_point,
  input  logic [15:0] trk_mu,
  input  logic        trk_overrun,
  input  logic        trk_end,
  input  logic        trk_restart,
  input  logic        trk_start,
  input  logic        trk_state,
  input  logic        trk_ready
);

  typedef struct packed {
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

  ports_t out_a;
  ports_t out_b;

  `FRONT_STARTED

  farrow_resampler a (
    .clk, .rst_n, .word_valid, .trk_word, .trk_point, .trk_mu, .trk_overrun, .trk_end, .trk_restart,
    .trk_start, .trk_state, .trk_ready,
    .word_dx    (word_dx_a),
    .word_dy    (word_dy_a),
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

  farrow_resampler b (
    .clk, .rst_n, .word_valid, .trk_word, .trk_point, .trk_mu, .trk_overrun, .trk_end, .trk_restart,
    .trk_start, .trk_state, .trk_ready,
    .word_dx    (word_dx_b),
    .word_dy    (word_dy_b),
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
    assume (!word_valid || {word_dx_a, word_dy_a} == {word_dx_b, word_dy_b});

    if (!started) assume (out_a == out_b);
    assert (out_a == out_b);

    `FRONT_SAME(samples)
    `FRONT_SAME(in_flight)
    `FRONT_SAME(window)
    `FRONT_SAME(mu_delay)
    for (int k = 0; k < 4; k++) begin
      `FRONT_SAME(events[k])
    end
    `FRONT_SAME(u_detector_x.c3)
    `FRONT_SAME(u_detector_x.c2)
    `FRONT_SAME(u_detector_x.c1)
    `FRONT_SAME(u_detector_x.c0)
    `FRONT_SAME(u_detector_x.c1_step2)
    `FRONT_SAME(u_detector_x.c0_step2)
    `FRONT_SAME(u_detector_x.c0_step3)
    `FRONT_SAME(u_detector_x.sum2)
    `FRONT_SAME(u_detector_x.sum1)
    `FRONT_SAME(u_detector_x.sum0)
    `FRONT_SAME(u_detector_x.point)
    `FRONT_SAME(u_detector_y.c3)
    `FRONT_SAME(u_detector_y.c2)
    `FRONT_SAME(u_detector_y.c1)
    `FRONT_SAME(u_detector_y.c0)
    `FRONT_SAME(u_detector_y.c1_step2)
    `FRONT_SAME(u_detector_y.c0_step2)
    `FRONT_SAME(u_detector_y.c0_step3)
    `FRONT_SAME(u_detector_y.sum2)
    `FRONT_SAME(u_detector_y.sum1)
    `FRONT_SAME(u_detector_y.sum0)
    `FRONT_SAME(u_detector_y.point)
  end

endmodule

// HILBERT FILTER
// Two copies whose word input may differ while in_valid is low
module hilbert_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [13:0] in_x_a,
  input  logic [13:0] in_x_b,
  input  logic [4:0]  in_tag
);

  `FRONT_STARTED

  tracker_hilbert #(.TAG_WIDTH (5)) a (.clk, .rst_n, .in_valid, .in_tag, .in_x (in_x_a), .out_valid (), .out_tag (),
                                       .out_x (), .out_q ());
  tracker_hilbert #(.TAG_WIDTH (5)) b (.clk, .rst_n, .in_valid, .in_tag, .in_x (in_x_b), .out_valid (), .out_tag (),
                                       .out_x (), .out_q ());

  always_comb begin
    assume (!in_valid || in_x_a == in_x_b);

    `FRONT_SAME(history)
    `FRONT_SAME(valid1)
    `FRONT_SAME(tag1)
    `FRONT_SAME(x1)
    for (int j = 0; j < 5; j++) begin
      `FRONT_SAME(diff1[j])
    end
    `FRONT_WHEN(valid1, diff1[5])
    `FRONT_SAME(out_x)
    `FRONT_WHEN(out_valid, out_q)
    `FRONT_SAME(out_valid)
    `FRONT_SAME(out_tag)
  end

endmodule
