// Twiddle factor from the quarter-wave table by octant expansion.
module fft_twiddle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               request,
  input  logic [9:0]         index,     // k, 0 to 1023
  output logic               tw_men,
  output logic [7:0]         tw_addr,
  input  logic [31:0]        tw_dout,
  output logic signed [16:0] cos_out,   // valid three cycles after tw_men
  output logic signed [16:0] sin_out
);

  // OCTANT DECODE
  logic       upper_half;
  logic [8:0] offset;
  logic       on_axis;
  logic       swap;
  logic [7:0] entry;

  assign upper_half = index[9];
  assign offset = index[8:0];
  assign on_axis = offset == 9'd0;
  assign swap = upper_half ? (offset < 9'd256) : (offset > 9'd256);
  assign entry = (offset <= 9'd256) ? 8'(offset - 9'd1) : ~offset[7:0];

  // TABLE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_men <= 1'b0;
    end else begin
      tw_men <= request & ~on_axis;
    end
  end

  always_ff @(posedge clk) begin
    tw_addr <= entry;
  end

  // OCTANT DELAY
  // Four stages line the octant up with tw_dout, which arrives three cycles
  // after the registered request.
  logic [3:0][2:0] octant;

  always_ff @(posedge clk) begin
    octant[0] <= {on_axis, upper_half, swap};
    octant[1] <= octant[0];
    octant[2] <= octant[1];
    octant[3] <= octant[2];
  end

  // EXPANSION
  logic               late_axis;
  logic               late_upper;
  logic               late_swap;
  logic signed [16:0] table_cos;
  logic signed [16:0] table_sin;
  logic signed [16:0] first;
  logic signed [16:0] second;

  assign {late_axis, late_upper, late_swap} = octant[3];
  assign table_cos = 17'(signed'(tw_dout[15:0]));
  assign table_sin = 17'(signed'(tw_dout[31:16]));
  assign first = late_swap ? table_sin : table_cos;
  assign second = late_swap ? table_cos : table_sin;

  always_comb begin
    if (late_axis) begin
      cos_out = late_upper ? 17'sd0 : 17'sd32768;
      sin_out = late_upper ? 17'sd32768 : 17'sd0;
    end else begin
      cos_out = late_upper ? -first : first;
      sin_out = second;
    end
  end

endmodule
