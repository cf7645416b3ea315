// Span sequencing: capture of both sweeps, transform jobs and the Jones pass.
module span_control (
  input  logic        clk,
  input  logic        rst_n,

  // FRONT-END EVENTS
  input  logic        ev_point,
  input  logic        ev_overrun,
  input  logic        ev_end,
  input  logic        ev_restart,
  input  logic        ev_start,
  input  logic        ev_state,
  input  logic        ev_ready,

  input  logic        run,

  // RECORD WRITER
  output logic        wr_enable,
  output logic        wr_pair,
  output logic        wr_clear,
  input  logic [11:0] wr_count,

  // ENGINE AND JONES UNIT
  output logic        job_start,
  output logic [1:0]  job_record,
  input  logic        job_done,
  output logic        jones_start,
  input  logic        jones_done,

  // OWNERSHIP AND STATUS
  output logic        cfg_capture,
  output logic [1:0]  own_rec_engine,
  output logic        own_out_jones,
  output logic        idle,
  output logic        busy,
  output logic        skipped,
  output logic        abandoned,
  output logic        span_done
);

  typedef enum logic [2:0] {
    SPAN_WAIT,
    SPAN_CAPTURE0,
    SPAN_BETWEEN,
    SPAN_CAPTURE1,
    SPAN_TRANSFORM,
    SPAN_JONES
  } span_state_t;

  span_state_t state;

  // RECORD FILL
  // A point in the same cycle comes before every other event, so the record
  // counts as full if that point is its 2,048th.
  logic full;

  assign full = wr_count[11] || (wr_count == 12'd2047 && ev_point);

  // EVENTS IN ORDER
  // Each event acts on the state left by the ones before it in the cycle:
  // point, overrun, end, restart, then start.
  span_state_t after_done;
  span_state_t after_overrun;
  span_state_t after_end;
  span_state_t after_restart;
  span_state_t next_state;
  logic        lost_overrun;
  logic        lost_end;
  logic        lost_restart;
  logic        lost_start;
  logic        open_span;
  logic        open_capture1;
  logic        skip_start;

  always_comb begin
    after_done = state;
    if (state == SPAN_JONES && jones_done) begin
      after_done = SPAN_WAIT;
    end

    lost_overrun  = 1'b0;
    after_overrun = after_done;
    if (ev_overrun && !full && (after_done == SPAN_CAPTURE0 || after_done == SPAN_CAPTURE1)) begin
      lost_overrun  = 1'b1;
      after_overrun = SPAN_WAIT;
    end

    lost_end  = 1'b0;
    after_end = after_overrun;
    if (ev_end && (after_overrun == SPAN_CAPTURE0 || after_overrun == SPAN_CAPTURE1)) begin
      if (!full) begin
        lost_end  = 1'b1;
        after_end = SPAN_WAIT;
      end else if (after_overrun == SPAN_CAPTURE0) begin
        after_end = SPAN_BETWEEN;
      end else begin
        after_end = SPAN_TRANSFORM;
      end
    end

    lost_restart  = 1'b0;
    after_restart = after_end;
    if (ev_restart && (after_end == SPAN_BETWEEN || ((after_end == SPAN_CAPTURE0 || after_end == SPAN_CAPTURE1) && !full))) begin
      lost_restart  = 1'b1;
      after_restart = SPAN_WAIT;
    end

    // A start during a capture closes that sweep first, as an end would
    lost_start    = 1'b0;
    open_span     = 1'b0;
    open_capture1 = 1'b0;
    skip_start    = 1'b0;
    next_state    = after_restart;
    if (ev_start) begin
      case (after_restart)
        SPAN_WAIT: begin
          if (!ev_state && ev_ready && run) begin
            open_span  = 1'b1;
            next_state = SPAN_CAPTURE0;
          end else begin
            skip_start = 1'b1;
          end
        end
        SPAN_CAPTURE0: begin
          if (!full || !ev_state || !ev_ready) begin
            lost_start = 1'b1;
            next_state = SPAN_WAIT;
          end else begin
            open_capture1 = 1'b1;
            next_state    = SPAN_CAPTURE1;
          end
        end
        SPAN_BETWEEN: begin
          if (!ev_state || !ev_ready) begin
            lost_start = 1'b1;
            next_state = SPAN_WAIT;
          end else begin
            open_capture1 = 1'b1;
            next_state    = SPAN_CAPTURE1;
          end
        end
        SPAN_CAPTURE1: begin
          if (!full) begin
            lost_start = 1'b1;
            next_state = SPAN_WAIT;
          end else begin
            skip_start = 1'b1;
            next_state = SPAN_TRANSFORM;
          end
        end
        default: begin
          skip_start = 1'b1;
        end
      endcase
    end
  end

  // The writer clears its count in the cycle of the start, after this
  // cycle's point has been written.
  assign wr_clear    = open_span || open_capture1;
  assign cfg_capture = open_span;

  // STATE AND PULSES
  logic enter_transform;

  assign enter_transform = next_state == SPAN_TRANSFORM && state != SPAN_TRANSFORM;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SPAN_WAIT;
      job_start   <= 1'b0;
      job_record  <= 2'd0;
      jones_start <= 1'b0;
      skipped     <= 1'b0;
      abandoned   <= 1'b0;
      span_done   <= 1'b0;
    end else begin
      state       <= next_state;
      job_start   <= 1'b0;
      jones_start <= 1'b0;
      skipped     <= skip_start;
      abandoned   <= lost_overrun || lost_end || lost_restart || lost_start;
      span_done   <= state == SPAN_JONES && jones_done;

      if (enter_transform) begin
        job_start  <= 1'b1;
        job_record <= 2'd0;
      end else if (state == SPAN_TRANSFORM && job_done) begin
        if (job_record == 2'd3) begin
          state       <= SPAN_JONES;
          jones_start <= 1'b1;
        end else begin
          job_start  <= 1'b1;
          job_record <= job_record + 2'd1;
        end
      end
    end
  end

  // OWNERSHIP
  assign wr_enable         = state == SPAN_CAPTURE0 || state == SPAN_CAPTURE1;
  assign wr_pair           = state == SPAN_CAPTURE1;
  assign own_rec_engine[0] = state == SPAN_BETWEEN || state == SPAN_CAPTURE1 || state == SPAN_TRANSFORM || state == SPAN_JONES;
  assign own_rec_engine[1] = state == SPAN_TRANSFORM || state == SPAN_JONES;
  assign own_out_jones     = state == SPAN_JONES;
  assign busy              = state != SPAN_WAIT;
  assign idle              = !run && state == SPAN_WAIT;

endmodule
