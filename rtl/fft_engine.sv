// Record transform engine: forward transform, gate pass and inverse transform.
module fft_engine (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 job_start,
  input  logic [1:0]           job_record,
  output logic                 job_done,
  input  logic [10:0]          cfg_gate_start,
  input  logic [11:0]          cfg_gate_width,
  input  logic [8:0]           cfg_taper_len,
  output logic [3:0][5:0]      rec_exp,
  output logic [3:0]           rec_men,
  output logic [3:0][9:0]      rec_addr,
  input  logic [3:0][31:0]     rec_dout,
  output logic [3:0]           buf_men,
  output logic [3:0]           buf_wen,
  output logic [3:0][9:0]      buf_addr,
  output logic [3:0][31:0]     buf_din,
  input  logic [3:0][31:0]     buf_dout,
  output logic [5:0]           resp_men,
  output logic [5:0]           resp_wen,
  output logic [5:0][9:0]      resp_addr,
  output logic [5:0][31:0]     resp_din,
  output logic                 tw_men,
  output logic [7:0]           tw_addr,
  input  logic [31:0]          tw_dout,
  output logic                 tp_men,
  output logic [7:0]           tp_addr,
  input  logic [15:0]          tp_dout
);

  localparam int GATE_PASS = 11;
  localparam int LAST_PASS = 22;
  localparam int BUTTERFLIES = 1024;
  localparam int PASS_CYCLES = BUTTERFLIES + 16;
  localparam int GATE_CYCLES = 2 * BUTTERFLIES + 16;
  localparam int WRITE_DELAY = 8;                 // issue to write request

  // CLOCK GATE
  // job_done keeps the clock for one more edge, which clears the pulse.
  logic engine_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (job_start | busy | job_done),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // PASS DECODE
  logic [4:0]  pass;
  logic [11:0] count;
  logic [1:0]  record;
  logic        first_pass;
  logic        gate_pass;
  logic        last_pass;
  logic        forward;
  logic        read_set_b;
  logic        write_set_b;
  logic        to_response;
  logic [3:0]  pair_bit;
  logic        pass_end;
  logic        issue;

  assign first_pass = pass == 5'd0;
  assign gate_pass = pass == 5'(GATE_PASS);
  assign last_pass = pass == 5'(LAST_PASS);
  assign forward = pass < 5'(GATE_PASS);
  assign read_set_b = pass[0];
  assign write_set_b = ~pass[0];
  assign to_response = last_pass & (record != 2'd3);
  assign pair_bit = forward ? 4'(5'd10 - pass) : 4'(pass - 5'd12);

  always_comb begin
    if (gate_pass) begin
      pass_end = count == 12'(GATE_CYCLES - 1);
    end else if (last_pass) begin
      pass_end = count == 12'(BUTTERFLIES - 1 + WRITE_DELAY);
    end else begin
      pass_end = count == 12'(PASS_CYCLES - 1);
    end
  end

  assign issue = busy & (gate_pass ? ~count[11] : count[11:10] == 2'd0);

  // BLOCK SHIFT
  logic       over_half;                        // a written part reached 2**14
  logic       over_quarter;                     // a written part reached 2**13
  logic [1:0] shift;
  logic [1:0] next_shift;

  assign next_shift = over_half ? 2'd2 : (over_quarter ? 2'd1 : 2'd0);

  // SEQUENCER
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      job_done <= 1'b0;
      pass <= '0;
      count <= '0;
      record <= '0;
      shift <= '0;
      rec_exp <= '0;
    end else begin
      job_done <= 1'b0;
      if (!busy) begin
        if (job_start) begin
          busy <= 1'b1;
          pass <= '0;
          count <= '0;
          record <= job_record;
          shift <= 2'd1;                        // forward stage 1
          rec_exp[job_record] <= 6'd1;
        end
      end else if (pass_end) begin
        count <= '0;
        pass <= pass + 5'd1;
        if (last_pass) begin
          busy <= 1'b0;
          job_done <= 1'b1;
        end else if (pass == 5'(GATE_PASS - 1)) begin
          shift <= 2'd0;
        end else begin
          shift <= next_shift;
          rec_exp[record] <= rec_exp[record] + 6'(next_shift);
        end
      end else begin
        count <= count + 12'd1;
      end
    end
  end

  // READ ADDRESSES
  // The lower point of a pair is the count with a zero inserted, so the
  // parity of the count gives its bank, as it does for a gate pass point.
  logic [9:0] pair_even;
  logic [9:0] pair_odd;
  logic [9:0] twiddle_index;
  logic       lower_odd;

  fft_addr u_read_addr (
    .index     (count[9:0]),
    .pair_bit  (pair_bit),
    .word_even (pair_even),
    .word_odd  (pair_odd)
  );

  assign twiddle_index = count[9:0] << (4'd10 - pair_bit);
  assign lower_odd = ^count[10:0];

  // READ REQUESTS
  logic [1:0]      read_men;
  logic [1:0][9:0] read_word;
  logic [3:0]      fetch_valid;
  logic [3:0]      fetch_swap;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_men <= '0;
      rec_men <= '0;
      fetch_valid <= '0;
    end else begin
      read_men[0] <= issue & ~first_pass & ~(gate_pass & lower_odd);
      read_men[1] <= issue & ~first_pass & ~(gate_pass & ~lower_odd);
      rec_men <= (issue & first_pass) ? (4'd1 << record) : 4'd0;
      fetch_valid <= {fetch_valid[2:0], issue};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (first_pass) begin
      read_word[0] <= count[9:0];
      read_word[1] <= count[9:0];
    end else if (gate_pass) begin
      read_word[0] <= count[10:1];
      read_word[1] <= count[10:1];
    end else begin
      read_word[0] <= pair_even;
      read_word[1] <= pair_odd;
    end
    fetch_swap <= {fetch_swap[2:0], lower_odd};
  end

  // TWIDDLE
  logic signed [16:0] tw_cos;
  logic signed [16:0] tw_sin;

  fft_twiddle u_twiddle (
    .clk     (engine_clk),
    .rst_n   (rst_n),
    .request (issue & ~gate_pass),
    .index   (twiddle_index),
    .tw_men  (tw_men),
    .tw_addr (tw_addr),
    .tw_dout (tw_dout),
    .cos_out (tw_cos),
    .sin_out (tw_sin)
  );

  // GATE WEIGHT
  logic signed [16:0] weight;

  gate_unit u_gate (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .load           (job_start & ~busy),
    .cfg_gate_start (cfg_gate_start),
    .cfg_gate_width (cfg_gate_width),
    .cfg_taper_len  (cfg_taper_len),
    .request        (issue & gate_pass),
    .position       (count[10:0]),
    .tp_men         (tp_men),
    .tp_addr        (tp_addr),
    .tp_dout        (tp_dout),
    .weight         (weight)
  );

  // OPERANDS
  logic        fetch_swapped;
  logic [31:0] set_even;
  logic [31:0] set_odd;
  logic [31:0] lower_word;
  logic [31:0] upper_word;
  logic [31:0] record_word;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign fetch_swapped = fetch_swap[3];
  assign set_even = read_set_b ? buf_dout[2] : buf_dout[0];
  assign set_odd = read_set_b ? buf_dout[3] : buf_dout[1];
  assign lower_word = fetch_swapped ? set_odd : set_even;
  assign upper_word = fetch_swapped ? set_even : set_odd;
  assign record_word = rec_dout[record];

  always_comb begin
    if (first_pass) begin
      operand_a = {16'd0, record_word[15:0]};
      operand_b = {16'd0, record_word[31:16]};
    end else if (gate_pass) begin
      operand_a = '0;
      operand_b = lower_word;
    end else begin
      operand_a = lower_word;
      operand_b = upper_word;
    end
  end

  // BUTTERFLY
  // The gate pass runs through the inverse butterfly with a = 0 and the
  // weight as cosine, so the weighting shares the butterfly's multipliers.
  logic [1:0]       write_valid;
  logic [1:0][31:0] write_data;

  fft_butterfly u_butterfly (
    .clk        (engine_clk),
    .rst_n      (rst_n),
    .forward    (forward),
    .shift      (shift),
    .in_valid_p (fetch_valid[3]),
    .in_valid_q (fetch_valid[3] & ~gate_pass),
    .in_swap    (fetch_swapped),
    .a_re       (operand_a[15:0]),
    .a_im       (operand_a[31:16]),
    .b_re       (operand_b[15:0]),
    .b_im       (operand_b[31:16]),
    .tw_cos     (gate_pass ? weight : tw_cos),
    .tw_sin     (gate_pass ? 17'sd0 : tw_sin),
    .out_valid  (write_valid),
    .out_data   (write_data)
  );

  // WRITE ADDRESSES
  logic [10:0]     write_count;
  logic [9:0]      write_even;
  logic [9:0]      write_odd;
  logic [1:0][9:0] write_word;

  fft_addr u_write_addr (
    .index     (write_count[9:0]),
    .pair_bit  (pair_bit),
    .word_even (write_even),
    .word_odd  (write_odd)
  );

  assign write_word[0] = gate_pass ? write_count[10:1] : write_even;
  assign write_word[1] = gate_pass ? write_count[10:1] : write_odd;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (!busy || pass_end) begin
      write_count <= '0;
    end else if (|write_valid) begin
      write_count <= write_count + 11'd1;
    end
  end

  // MAGNITUDE FLAGS
  function automatic logic reaches(input logic [31:0] point, input logic signed [15:0] level);
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;
    real_part = point[15:0];
    imag_part = point[31:16];
    return (real_part >= level) | (real_part <= -level) | (imag_part >= level) | (imag_part <= -level);
  endfunction

  logic [1:0] write_half;
  logic [1:0] write_quarter;

  for (genvar bank = 0; bank < 2; bank++) begin : g_magnitude
    assign write_half[bank] = write_valid[bank] & reaches(write_data[bank], 16'sd16384);
    assign write_quarter[bank] = write_valid[bank] & reaches(write_data[bank], 16'sd8192);
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      over_half <= 1'b0;
      over_quarter <= 1'b0;
    end else if (!busy || pass_end) begin
      over_half <= 1'b0;
      over_quarter <= 1'b0;
    end else begin
      over_half <= over_half | (|write_half);
      over_quarter <= over_quarter | (|write_quarter);
    end
  end

  // RECORD PORTS
  for (genvar index = 0; index < 4; index++) begin : g_record
    assign rec_addr[index] = read_word[0];
  end

  // BUFFER PORTS
  for (genvar index = 0; index < 4; index++) begin : g_buffer
    localparam logic IN_SET_B = index >= 2;
    localparam int BANK = index % 2;
    logic reading;
    logic writing;

    assign reading = ~first_pass & (read_set_b == IN_SET_B);
    assign writing = ~to_response & (write_set_b == IN_SET_B);
    assign buf_wen[index] = writing & write_valid[BANK];
    assign buf_men[index] = reading ? read_men[BANK] : buf_wen[index];
    assign buf_addr[index] = reading ? read_word[BANK] : write_word[BANK];
    assign buf_din[index] = write_data[BANK];
  end

  // RESPONSE PORTS
  for (genvar index = 0; index < 6; index++) begin : g_response
    localparam int BANK = index % 2;
    logic owner;

    assign owner = to_response & (record == 2'(index / 2));
    assign resp_men[index] = owner & write_valid[BANK];
    assign resp_wen[index] = owner & write_valid[BANK];
    assign resp_addr[index] = write_word[BANK];
    assign resp_din[index] = write_data[BANK];
  end

endmodule
