// Cubic Farrow interpolator for one detector.
module farrow_detector (
  input  logic        clk,
  input  logic        load,            // samples of the next word
  input  logic [13:0] s0,              // v[w-2]
  input  logic [13:0] s1,              // v[w-1]
  input  logic [13:0] s2,              // v[w]
  input  logic [13:0] s3,              // v[w+1]
  input  logic [15:0] mu_step1,        // mu of the point entering
  input  logic [15:0] mu_step2,        // the same, one cycle later
  input  logic [15:0] mu_step3,        // two cycles later
  output logic [15:0] point            // four cycles after the point entered
);

  // COEFFICIENTS
  // A word's points all enter no later than the cycle of the next word's
  // load, so one set of coefficients serves the whole word. The later steps
  // take C1 and C0 from copies, because a load can come while a point is
  // still in the steps.
  logic signed [17:0] c3;
  logic signed [17:0] c2;
  logic signed [17:0] c1;
  logic signed [16:0] c0;

  logic signed [17:0] v0;
  logic signed [17:0] v1;
  logic signed [17:0] v2;
  logic signed [17:0] v3;

  assign v0 = 18'(signed'(s0));
  assign v1 = 18'(signed'(s1));
  assign v2 = 18'(signed'(s2));
  assign v3 = 18'(signed'(s3));

  always_ff @(posedge clk) begin
    if (load) begin
      c3 <= (v3 - v0) + 18'sd3 * (v1 - v2);
      c2 <= 18'sd3 * (v0 + v2) - 18'sd6 * v1;
      c1 <= 18'sd6 * v2 - 18'sd2 * v0 - 18'sd3 * v1 - v3;
      c0 <= 17'(18'sd6 * v1);
    end
  end

  // HORNER STEPS
  // Over all corners of the 14-bit sample range the three sums stay within
  // 98,298, 110,586 and 61,440 in magnitude, hence the widths below.
  logic signed [17:0] c1_step2;
  logic signed [16:0] c0_step2;
  logic signed [16:0] c0_step3;
  logic signed [17:0] sum2;            // t3 + C2
  logic signed [17:0] sum1;            // t2 + C1
  logic signed [16:0] sum0;            // t1 + C0

  always_ff @(posedge clk) begin
    c1_step2 <= c1;
    c0_step2 <= c0;
    c0_step3 <= c0_step2;
  end

  farrow_step #(
    .A_WIDTH   (18),
    .C_WIDTH   (18),
    .OUT_WIDTH (18)
  ) u_cubic (
    .clk (clk),
    .a   (c3),
    .c   (c2),
    .mu  (mu_step1),
    .out (sum2)
  );

  farrow_step #(
    .A_WIDTH   (18),
    .C_WIDTH   (18),
    .OUT_WIDTH (18)
  ) u_quadratic (
    .clk (clk),
    .a   (sum2),
    .c   (c1_step2),
    .mu  (mu_step2),
    .out (sum1)
  );

  farrow_step #(
    .A_WIDTH   (18),
    .C_WIDTH   (17),
    .OUT_WIDTH (17)
  ) u_linear (
    .clk (clk),
    .a   (sum1),
    .c   (c0_step3),
    .mu  (mu_step3),
    .out (sum0)
  );

  // SCALING
  // 21845 / 2**16 is one third, and the cubic's overshoot keeps the result
  // within +-20,480, so sat_16 never acts.
  logic signed [31:0] scaled;

  assign scaled = 32'(sum0) * 32'sd21845;

  always_ff @(posedge clk) begin
    point <= 16'(scaled >>> 16);
  end

endmodule
