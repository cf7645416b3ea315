// Span control of the speed grade beside one of its mutants, outputs compared.
module g114_span_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_point,
  input  logic        ev_overrun,
  input  logic        ev_end,
  input  logic        ev_restart,
  input  logic        ev_start,
  input  logic        ev_state,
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

  span_control a (
    .clk, .rst_n, .ev_point, .ev_overrun, .ev_end, .ev_restart, .ev_start, .ev_state, .ev_ready,
    .run, .wr_count, .job_done, .jones_done,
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

  span_control_mutant b (
    .clk, .rst_n, .ev_point, .ev_overrun, .ev_end, .ev_restart, .ev_start, .ev_state, .ev_ready,
    .run, .wr_count, .job_done, .jones_done,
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

  // RESET FIRST
  // The core reset is released through two flip-flops, so span control
  // always sees it low at a clock edge before it runs.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // COMPARISON
  // The engine reads job_record only with job_start. A lost reset of
  // own_out_jones can show only while the reset is low, when neither the
  // engine nor the Jones unit requests a memory.
  ports_t mask;

  always_comb begin
    mask = '1;
`ifdef JOB_RECORD
    if (!out_a.job_start) mask.job_record = '0;
`endif
`ifdef OWN_RESET
    if (!rst_n) mask.own_out_jones = '0;
`endif
    if (started) assert (((out_a ^ out_b) & mask) == '0);
  end

endmodule
