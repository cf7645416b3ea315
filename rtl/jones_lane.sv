// One multiply lane: registered operands, signed product and running sum.
module jones_lane #(
  parameter int IN_W  = 18,
  parameter int SUM_W = 37
) (
  input  logic             clk,
  input  logic [IN_W-1:0]  x,
  input  logic [IN_W-1:0]  y,
  input  logic             restart,    // the product now summed starts a new sum
  input  logic             negative,   // and enters it negated
  output logic [SUM_W-1:0] sum
);

  logic [IN_W-1:0]     x_q;
  logic [IN_W-1:0]     y_q;
  logic [2*IN_W-1:0]   product;
  logic [SUM_W-1:0]    term;

  always_ff @(posedge clk) begin
    x_q     <= x;
    y_q     <= y;
    product <= $signed(x_q) * $signed(y_q);
  end

  // An idle slot multiplies zeros, so the sum holds between products
  assign term = SUM_W'($signed(product)) ^ {SUM_W{negative}};

  always_ff @(posedge clk) begin
    sum <= (restart ? '0 : sum) + term + SUM_W'(negative);
  end

endmodule
