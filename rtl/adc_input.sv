// ADC stream input with word acceptance, stop detection and the front-end clock gate.
module adc_input #(
  parameter int DRAIN_CYCLES = 32      // longer than the grid recurrence to the event outputs
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_adc_tvalid,
  input  logic [47:0] s_adc_tdata,
  input  logic [1:0]  s_adc_tuser,
  input  logic        s_adc_tlast,
  input  logic        pending,          // the tracker still counts crossings
  output logic        pipe_clk,         // gated clock of the tracker and resampler
  output logic        word_valid,
  output logic [13:0] word_x,
  output logic [13:0] word_dx,
  output logic [13:0] word_dy,
  output logic        word_first,
  output logic        word_state,
  output logic        word_ready,
  output logic        word_last,
  output logic        word_restart,
  output logic        dropped
);

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_first;
  logic        in_state;
  logic        in_last;
  logic [13:0] in_x;
  logic [13:0] in_dx;
  logic [13:0] in_dy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_state <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= s_adc_tvalid;
      in_first <= s_adc_tuser[0];
      in_state <= s_adc_tuser[1];
      in_last  <= s_adc_tlast;
    end
  end

  always_ff @(posedge clk) begin
    in_x  <= s_adc_tdata[13:0];
    in_dx <= s_adc_tdata[29:16];
    in_dy <= s_adc_tdata[45:32];
  end

  // ACCEPT OR DROP
  // word_valid is high exactly in the cycle after an accepted word, so it
  // also serves as the accepted flag of the previous cycle.
  logic accept;
  logic drop;

  assign accept = in_valid && !word_valid;
  assign drop   = in_valid && word_valid;

  // FIRST MARKER OF A DROPPED WORD
  logic held_first;
  logic held_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first <= 1'b0;
      held_state <= 1'b0;
    end else if (accept) begin
      held_first <= 1'b0;
    end else if (drop && in_first) begin
      held_first <= 1'b1;
      held_state <= in_state;
    end
  end

  // STOP DETECTION
  // The stream also counts as stopped before its first word, but that word
  // is no restart.
  logic [5:0] idle_cycles;
  logic       stopped;
  logic       streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 6'd0;
      stopped     <= 1'b0;
      streaming   <= 1'b0;
    end else if (accept) begin
      idle_cycles <= 6'd0;
      stopped     <= 1'b0;
      streaming   <= 1'b1;
    end else if (!stopped) begin
      idle_cycles <= idle_cycles + 6'd1;
      stopped     <= (idle_cycles == 6'd63);
    end
  end

  // READINESS
  logic [4:0] word_count;               // accepted words since reset or restart, up to 16

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 5'd0;
    end else if (accept) begin
      if (stopped) begin
        word_count <= 5'd1;
      end else if (!word_count[4]) begin
        word_count <= word_count + 5'd1;
      end
    end
  end

  // WORD REGISTERS
  logic last_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      word_first    <= 1'b0;
      word_state    <= 1'b0;
      word_ready    <= 1'b0;
      last_accepted <= 1'b0;
      word_restart  <= 1'b0;
      dropped       <= 1'b0;
    end else begin
      word_valid <= accept;
      dropped    <= drop;
      if (accept) begin
        word_first    <= in_first || held_first;
        word_state    <= in_first ? in_state : held_state;
        word_ready    <= word_count[4] && !stopped;
        last_accepted <= in_last;
        word_restart  <= stopped && streaming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_x  <= in_x;
      word_dx <= in_dx;
      word_dy <= in_dy;
    end
  end

  // A dropped word always follows its accepted word by one cycle, so its
  // tlast joins that word while the word is still on the output.
  assign word_last = last_accepted || drop && in_last;

  // PIPELINE CLOCK GATE
  // The pipeline runs until the stream has stopped. A crossing still open
  // at that point keeps it running, and the drain count lets the crossing's
  // events leave the resampler.
  logic [5:0] drain;
  logic       pipe_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 6'd0;
    end else if (pending) begin
      drain <= 6'(DRAIN_CYCLES);
    end else if (drain != 6'd0) begin
      drain <= drain - 6'd1;
    end
  end

  assign pipe_enable = !stopped || pending || drain != 6'd0;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

endmodule
