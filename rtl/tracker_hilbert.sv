// Hilbert filter of the auxiliary channel, one output for each accepted word.
module tracker_hilbert #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,    // accepted word
  input  logic [13:0]          in_x,
  input  logic [TAG_WIDTH-1:0] in_tag,      // markers of the centre word
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [13:0]          out_x,       // x[w]
  output logic [17:0]          out_q        // round_9(qsum[w])
);

  // WORD DELAY LINE
  // history[k] holds x[n-1-k] while word n is on the input, so the centre
  // word is w = n - 11 and the filter sees the line as it will be after the
  // shift.
  logic [13:0] history [22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 22; k++) history[k] <= 14'd0;
    end else if (in_valid) begin
      history[0] <= in_x;
      for (int k = 1; k < 22; k++) history[k] <= history[k-1];
    end
  end

  // DIFFERENCES
  logic                 valid1;
  logic [TAG_WIDTH-1:0] tag1;
  logic [13:0]          x1;
  logic signed [14:0]   diff1 [6];             // x[w-n] - x[w+n], n = 1, 3 .. 11

  always_ff @(posedge clk) begin
    x1 <= history[10];
    for (int j = 0; j < 5; j++) begin
      diff1[j] <= $signed({history[11+2*j][13], history[11+2*j]})
                - $signed({history[9-2*j][13], history[9-2*j]});
    end
    diff1[5] <= $signed({history[21][13], history[21]}) - $signed({in_x[13], in_x});
  end

  // WEIGHTED SUM AND ROUNDING
  // |qsum| <= 3905 * 16383, so round_9(qsum) fits in 18 bits and sat_20
  // never acts.
  logic signed [26:0] qsum;

  assign qsum = 27'sd2567 * diff1[0] + 27'sd752 * diff1[1] + 27'sd344 * diff1[2]
              + 27'sd157 * diff1[3] + 27'sd62 * diff1[4] + 27'sd23 * diff1[5] + 27'sd256;

  always_ff @(posedge clk) begin
    out_x <= x1;
    out_q <= 18'(qsum >>> 9);
  end

  // VALID AND MARKERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      out_valid <= 1'b0;
      tag1      <= '0;
      out_tag   <= '0;
    end else begin
      valid1    <= in_valid;
      out_valid <= valid1;
      tag1      <= in_tag;
      out_tag   <= tag1;
    end
  end

endmodule
