// Radix-2 butterfly pipeline with one final rounding and bank-ordered outputs.
module fft_butterfly (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    forward,     // held for a whole pass
  input  logic [1:0]              shift,       // held for a whole pass
  input  logic                    in_valid_p,
  input  logic                    in_valid_q,
  input  logic                    in_swap,     // point p lies in bank 1
  input  logic signed [15:0]      a_re,
  input  logic signed [15:0]      a_im,
  input  logic signed [15:0]      b_re,
  input  logic signed [15:0]      b_im,
  input  logic signed [16:0]      tw_cos,
  input  logic signed [16:0]      tw_sin,
  output logic [1:0]              out_valid,   // per bank, four cycles later
  output logic [1:0][31:0]        out_data     // per bank, {im, re}
);

  localparam int STAGES = 4;

  // CONTROL PIPELINE
  logic [STAGES-1:0] valid_p;
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p <= '0;
      valid_q <= '0;
    end else begin
      valid_p <= {valid_p[STAGES-2:0], in_valid_p};
      valid_q <= {valid_q[STAGES-2:0], in_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    swap <= {swap[STAGES-2:0], in_swap};
  end

  // STAGE 0 OPERANDS
  // The rotation is (x.re + j x.im)(c + j sigma), with sigma = -s forward
  // and s inverse, formed from three products: k1 = c (x.re + x.im),
  // k2 = x.re (sigma - c) and k3 = x.im (c + sigma).
  // The rounding constant of the p output is folded into its anchor here:
  // adding the shift to the point gives 2**(14+sh) at bit 15 for sh of 1
  // and 2, and bit 14 is set in stage 3 for sh = 0.
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic signed [17:0] x_sum;
  logic signed [16:0] cos_0;
  logic signed [17:0] tw_diff;
  logic signed [17:0] tw_sum;
  logic signed [17:0] anchor_re;
  logic signed [17:0] anchor_im;

  always_ff @(posedge clk) begin
    if (forward) begin
      x_re <= 17'(a_re) - 17'(b_re);
      x_im <= 17'(a_im) - 17'(b_im);
      x_sum <= 18'(a_re) + 18'(a_im) - 18'(b_re) - 18'(b_im);
      tw_diff <= -18'(tw_cos) - 18'(tw_sin);
      tw_sum <= 18'(tw_cos) - 18'(tw_sin);
      anchor_re <= 18'(a_re) + 18'(b_re) + 18'(shift);
      anchor_im <= 18'(a_im) + 18'(b_im) + 18'(shift);
    end else begin
      x_re <= 17'(b_re);
      x_im <= 17'(b_im);
      x_sum <= 18'(b_re) + 18'(b_im);
      tw_diff <= 18'(tw_sin) - 18'(tw_cos);
      tw_sum <= 18'(tw_cos) + 18'(tw_sin);
      anchor_re <= 18'(a_re) + 18'(shift);
      anchor_im <= 18'(a_im) + 18'(shift);
    end
    cos_0 <= tw_cos;
  end

  // STAGE 1 PRODUCTS
  // Products are kept to the 34 bits of the rotation, which the modular
  // sums still give exactly.
  logic signed [33:0] prod_k1;
  logic signed [33:0] prod_k2;
  logic signed [33:0] prod_k3;
  logic signed [17:0] anchor_re_1;
  logic signed [17:0] anchor_im_1;

  always_ff @(posedge clk) begin
    prod_k1 <= 34'(x_sum * cos_0);
    prod_k2 <= 34'(x_re * tw_diff);
    prod_k3 <= 34'(x_im * tw_sum);
    anchor_re_1 <= anchor_re;
    anchor_im_1 <= anchor_im;
  end

  // STAGE 2 ROTATION
  // The rotation always fits 34 bits. Its low 14 bits reach the outputs only
  // as the carry of the q difference in the inverse, so they are kept as a
  // single flag that they are all zero.
  logic signed [33:0] rot_re_full;
  logic signed [33:0] rot_im_full;
  logic signed [19:0] rot_re;
  logic signed [19:0] rot_im;
  logic               rot_re_even;
  logic               rot_im_even;
  logic signed [17:0] anchor_re_2;
  logic signed [17:0] anchor_im_2;

  assign rot_re_full = prod_k1 - prod_k3;
  assign rot_im_full = prod_k1 + prod_k2;

  always_ff @(posedge clk) begin
    rot_re <= rot_re_full[33:14];
    rot_im <= rot_im_full[33:14];
    rot_re_even <= rot_re_full[13:0] == 14'd0;
    rot_im_even <= rot_im_full[13:0] == 14'd0;
    anchor_re_2 <= anchor_re_1;
    anchor_im_2 <= anchor_im_1;
  end

  // STAGE 3 ROUND AND SATURATE
  // Sums are formed from bit 14 up. The anchor is zero below bit 14, and
  // for the inverse q the two's complement of the rotation carries into
  // bit 14 only when its low bits are all zero.
  logic signed [21:0] scaled_re;
  logic signed [21:0] scaled_im;
  logic signed [21:0] rounding;
  logic signed [21:0] total_p_re;
  logic signed [21:0] total_p_im;
  logic signed [21:0] total_q_re;
  logic signed [21:0] total_q_im;

  assign scaled_re = {{3{anchor_re_2[17]}}, anchor_re_2, shift == 2'd0};
  assign scaled_im = {{3{anchor_im_2[17]}}, anchor_im_2, shift == 2'd0};
  assign rounding = 22'sd1 << shift;

  always_comb begin
    if (forward) begin
      total_p_re = scaled_re;
      total_p_im = scaled_im;
      total_q_re = rounding + 22'(rot_re);
      total_q_im = rounding + 22'(rot_im);
    end else begin
      total_p_re = scaled_re + 22'(rot_re);
      total_p_im = scaled_im + 22'(rot_im);
      total_q_re = scaled_re + 22'(~rot_re) + 22'(rot_re_even);
      total_q_im = scaled_im + 22'(~rot_im) + 22'(rot_im_even);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [21:0] total, input logic [1:0] sh);
    logic signed [20:0] scaled;
    scaled = 21'(total >>> (5'd1 + 5'(sh)));
    if (scaled > 21'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  logic [31:0] result_p;
  logic [31:0] result_q;

  assign result_p = {saturate(total_p_im, shift), saturate(total_p_re, shift)};
  assign result_q = {saturate(total_q_im, shift), saturate(total_q_re, shift)};

  always_ff @(posedge clk) begin
    out_data[0] <= swap[STAGES-2] ? result_q : result_p;
    out_data[1] <= swap[STAGES-2] ? result_p : result_q;
  end

  assign out_valid[0] = swap[STAGES-1] ? valid_q[STAGES-1] : valid_p[STAGES-1];
  assign out_valid[1] = swap[STAGES-1] ? valid_p[STAGES-1] : valid_q[STAGES-1];

endmodule
