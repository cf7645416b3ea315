// Jones pass: per-point products of the four responses to the result stream.
module jones_unit
  import jones_pkg::*;
#(
  parameter int JONES_LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [3:0][5:0]  rec_exp,
  output logic             done,
  output logic [5:0]       resp_men,
  output logic [5:0][9:0]  resp_addr,
  input  logic [5:0][31:0] resp_dout,
  output logic [1:0]       bufb_men,
  output logic [1:0][9:0]  bufb_addr,
  input  logic [1:0][31:0] bufb_dout,
  output logic             m_res_tvalid,
  input  logic             m_res_tready,
  output logic [63:0]      m_res_tdata,
  output logic [1:0]       m_res_tuser,
  output logic             m_res_tlast
);

  localparam int        LANES     = JONES_LANES;
  localparam int        SLOTS     = slot_count(LANES);
  localparam int        PERIOD    = point_cycles(LANES);
  localparam int        FMT_CYCLE = SLOTS + 2;
  localparam schedule_t SCHEDULE  = make_schedule(LANES);

  // A window is the PERIOD cycles of one point. Slot s is selected in cycle s,
  // multiplied in s + 1, summed in the lane in s + 2 and kept in s + 3, so the
  // sums are final when the result words start in cycle SLOTS + 3. Each window
  // also forms D of the next point from the read data, which arrives in cycle
  // 2. A first window without a point forms D of point 0.

  // OPERAND REGISTERS
  logic [7:0][15:0] now_part;         // a, c, b, d of the window's point, re and im
  logic [7:0][15:0] prev_part;
  logic [1:0][17:0] dn;
  logic [1:0][17:0] dn_prev;
  logic [1:0][17:0] dn_next;
  logic [4:0]       det_shift;
  logic [4:0]       det_shift_prev;
  logic [4:0]       det_shift_next;

  // PASS CONTROL
  logic        busy;
  logic        window;
  logic        prologue;       // the window before point 0
  logic [4:0]  cycle;
  logic        last_cycle;
  logic        load;
  logic [10:0] point;          // point of the window
  logic        issue;
  logic [10:0] read_point;
  logic        read_bank;
  logic [4:0]  space;          // FIFO words not yet claimed by a point
  logic        pop;
  logic        fmt_on;
  logic [1:0]  fmt_word;
  logic        fmt_first;
  logic        fmt_last;
  logic [5:0]  fmt_shift;      // nD + nD' of the point being sent
  logic        kick;
  logic        last_pop;

  assign kick       = start && !busy;
  assign last_cycle = window && cycle == 5'(PERIOD - 1);
  assign load       = busy && (!window || last_cycle) && (prologue || point != 11'h7FF) && space >= 5'd4;
  assign issue      = kick || (load && point != 11'h7FE);
  assign read_point = kick ? 11'd0 : point + 11'd2;
  assign last_pop   = m_res_tvalid && m_res_tready && m_res_tlast;

  // Registered so that m_res_tready, which arrives late, stops here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      window    <= 1'b0;
      prologue  <= 1'b0;
      cycle     <= '0;
      point     <= 11'h7FF;
      read_bank <= 1'b0;
      space     <= 5'd16;
      fmt_on    <= 1'b0;
      fmt_word  <= '0;
      fmt_first <= 1'b0;
      fmt_last  <= 1'b0;
      fmt_shift <= '0;
    end else begin
      if (kick) begin
        busy     <= 1'b1;
        window   <= 1'b1;
        prologue <= 1'b1;
        cycle    <= '0;
        point    <= 11'h7FF;
      end else if (load) begin
        window   <= 1'b1;
        prologue <= 1'b0;
        cycle    <= '0;
        point    <= point + 11'd1;
      end else if (last_cycle) begin
        window <= 1'b0;
      end else if (window) begin
        cycle <= cycle + 5'd1;
      end
      if (last_pop) begin
        busy <= 1'b0;
      end

      if (issue) begin
        read_bank <= ^read_point;
      end

      space <= space - (load ? 5'd4 : 5'd0) + (pop ? 5'd1 : 5'd0);

      if (window && !prologue && cycle == 5'(FMT_CYCLE)) begin
        fmt_on    <= 1'b1;
        fmt_first <= point == 11'd0;
        fmt_last  <= point == 11'h7FF;
        fmt_shift <= 6'(det_shift) + 6'(det_shift_prev);
      end else if (fmt_word == 2'd3) begin
        fmt_on <= 1'b0;
      end
      if (fmt_on) begin
        fmt_word <= fmt_word + 2'd1;
      end
    end
  end

  // RESPONSE READS
  // Record r is u_resp{2r}, u_resp{2r+1} for r < 3 and u_buf2, u_buf3 for r = 3
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      resp_men[m]  = issue && (m[0] == ^read_point);
      resp_addr[m] = read_point[10:1];
    end
    for (int m = 0; m < 2; m++) begin
      bufb_men[m]  = issue && (m[0] == ^read_point);
      bufb_addr[m] = read_point[10:1];
    end
  end

  // ALIGNMENT
  logic [5:0]      emax;
  logic [3:0][3:0] align;       // right shift of each record, 15 covers every larger one
  logic [5:0]      exp_max;

  always_comb begin
    exp_max = rec_exp[0];
    for (int r = 1; r < 4; r++) begin
      if (rec_exp[r] > exp_max) begin
        exp_max = rec_exp[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kick) begin
      emax <= exp_max;
      for (int r = 0; r < 4; r++) begin
        align[r] <= (exp_max - rec_exp[r] > 6'd15) ? 4'd15 : 4'(exp_max - rec_exp[r]);
      end
    end
  end

  // The read data stays on the memories' outputs until the next read
  logic [7:0][15:0] next_part;

  always_comb begin
    logic [31:0] word;
    for (int r = 0; r < 4; r++) begin
      if (r < 3) begin
        word = read_bank ? resp_dout[2 * r + 1] : resp_dout[2 * r];
      end else begin
        word = read_bank ? bufb_dout[1] : bufb_dout[0];
      end
      next_part[2 * r]     = 16'($signed(word[15:0]) >>> align[r]);
      next_part[2 * r + 1] = 16'($signed(word[31:16]) >>> align[r]);
    end
  end

  // LANE CLOCK
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // OPERANDS
  always_ff @(posedge lane_clk) begin
    if (load) begin
      now_part       <= next_part;
      prev_part      <= now_part;
      dn             <= dn_next;
      dn_prev        <= dn;
      det_shift      <= det_shift_next;
      det_shift_prev <= det_shift;
    end
  end

  logic [OPERANDS-1:0][17:0] operand;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      operand[i]        = 18'($signed(now_part[i]));
      operand[PREV + i] = 18'($signed(prev_part[i]));
      operand[NEXT + i] = 18'($signed(next_part[i]));
    end
    operand[DN_RE] = dn[0];
    operand[DN_IM] = dn[1];
    operand[DP_RE] = dn_prev[0];
    operand[DP_IM] = dn_prev[1];
  end

  // LANES
  logic [SLOTS-1:0]             select_hot;   // slot whose operands are selected
  logic [MAX_SLOTS-1:0]         sum_hot;      // slot whose product enters the lane's sum
  logic [MAX_SLOTS-1:0]         keep_hot;     // slot whose sums are final
  logic [LANES-1:0][SUM_W-1:0]  lane_sum;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      select_hot[s] = window && cycle == 5'(s);
    end
    for (int s = 0; s < MAX_SLOTS; s++) begin
      sum_hot[s]  = window && s < SLOTS && cycle == 5'(s + 2);
      keep_hot[s] = window && s < SLOTS && cycle == 5'(s + 3);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int         IN_W     = lane_operand_width(SCHEDULE, l);
    localparam int         W        = lane_sum_width(SCHEDULE, l);
    localparam slot_mask_t RESTART  = run_starts(SCHEDULE, l);
    localparam slot_mask_t NEGATIVE = negative_slots(SCHEDULE, l);

    if (IN_W > 0) begin : g_used
      logic [SLOTS-1:0][IN_W-1:0] pick_x;
      logic [SLOTS-1:0][IN_W-1:0] pick_y;
      logic [IN_W-1:0]            x;
      logic [IN_W-1:0]            y;
      logic [W-1:0]               sum;

      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        localparam int ID = int'(SCHEDULE[s][l]);

        if (ID < PRODUCTS) begin : g_busy
          assign pick_x[s] = operand[PRODUCT[ID].x][IN_W-1:0] & {IN_W{select_hot[s]}};
          assign pick_y[s] = operand[PRODUCT[ID].y][IN_W-1:0] & {IN_W{select_hot[s]}};
        end else begin : g_idle
          assign pick_x[s] = '0;
          assign pick_y[s] = '0;
        end
      end

      always_comb begin
        x = '0;
        y = '0;
        for (int s = 0; s < SLOTS; s++) begin
          x = x | pick_x[s];
          y = y | pick_y[s];
        end
      end

      jones_lane #(
        .IN_W  (IN_W),
        .SUM_W (W)
      ) u_lane (
        .clk      (lane_clk),
        .x        (x),
        .y        (y),
        .restart  (|(sum_hot & RESTART)),
        .negative (|(sum_hot & NEGATIVE)),
        .sum      (sum)
      );

      assign lane_sum[l] = SUM_W'($signed(sum));
    end else begin : g_unused
      assign lane_sum[l] = '0;
    end
  end

  // SUMS
  logic [TARGETS-1:0][SUM_W-1:0] total;

  jones_sums #(
    .LANES    (LANES),
    .SCHEDULE (SCHEDULE)
  ) u_sums (
    .clk      (lane_clk),
    .slot_hot (keep_hot),
    .lane_sum (lane_sum),
    .total    (total)
  );

  // NORMALIZED DETERMINANT
  // Taken from the lanes' sums as the next point is loaded
  jones_norm #(
    .IN_W  (34),
    .OUT_W (18),
    .SH_W  (5)
  ) u_det_norm (
    .re     (total[DET_RE][33:0]),
    .im     (total[DET_IM][33:0]),
    .shift  (det_shift_next),
    .re_out (dn_next[0]),
    .im_out (dn_next[1])
  );

  // RESULT WORDS
  logic [63:0] word_data;

  jones_format u_format (
    .word      (fmt_word),
    .first     (fmt_first),
    .emax      (emax),
    .det_shift (fmt_shift),
    .total     (total),
    .data      (word_data)
  );

  jones_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (fmt_on),
    .push_data    (word_data),
    .push_final   (fmt_last && fmt_word == 2'd3),
    .pop          (pop),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tlast  (m_res_tlast)
  );

endmodule
