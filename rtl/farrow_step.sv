// One Horner step of the Farrow interpolator, (a * mu + c * 2**16) >>> 16.
module farrow_step #(
  parameter int A_WIDTH   = 18,
  parameter int C_WIDTH   = 18,
  parameter int OUT_WIDTH = 18
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [C_WIDTH-1:0]   c,
  input  logic [15:0]                 mu,
  output logic signed [OUT_WIDTH-1:0] out
);

  localparam int SUM_WIDTH = (A_WIDTH > C_WIDTH ? A_WIDTH : C_WIDTH) + 17;

  // The addend enters the product's carry-save rows as one more row, so the
  // step costs a multiplier and a single carry-propagate adder.
  logic signed [SUM_WIDTH-1:0] sum;

  assign sum = SUM_WIDTH'(a) * SUM_WIDTH'($signed({1'b0, mu})) + (SUM_WIDTH'(c) <<< 16);

  always_ff @(posedge clk) begin
    out <= OUT_WIDTH'(sum >>> 16);
  end

endmodule
