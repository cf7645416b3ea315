// Pipelined divider for the fractional position of a grid point.
module tracker_divider #(
  parameter int STAGE_BITS = 4,       // quotient bits resolved in each stage
  parameter int TAG_WIDTH  = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TAG_WIDTH-1:0] in_tag,      // event flags, passed along
  input  logic [14:0]          in_num,
  input  logic [14:0]          in_den,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_mu        // floor(num * 2**16 / den)
);

  localparam int STAGES = 16 / STAGE_BITS;

  logic [TAG_WIDTH-1:0] tag      [STAGES+1];
  logic [14:0]          den      [STAGES+1];
  logic [14:0]          rem      [STAGES+1];
  logic [15:0]          quotient [STAGES+1];

  assign tag[0]      = in_tag;
  assign den[0]      = in_den;
  assign rem[0]      = in_num;
  assign quotient[0] = 16'd0;

  // RESTORING DIVISION
  // The remainder stays below den < 2**15, so a doubled remainder and the
  // trial difference fit in 16 bits.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [14:0] rem_next;
    logic [15:0] quotient_next;

    always_comb begin
      logic [15:0] doubled;
      logic [15:0] trial;
      rem_next      = rem[s];
      quotient_next = quotient[s];
      for (int b = 0; b < STAGE_BITS; b++) begin
        doubled       = {rem_next, 1'b0};
        trial         = doubled - {1'b0, den[s]};
        quotient_next = {quotient_next[14:0], !trial[15]};
        rem_next      = trial[15] ? doubled[14:0] : trial[14:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag[s+1] <= '0;
      end else begin
        tag[s+1] <= tag[s];
      end
    end

    always_ff @(posedge clk) begin
      den[s+1]      <= den[s];
      rem[s+1]      <= rem_next;
      quotient[s+1] <= quotient_next;
    end
  end

  assign out_tag = tag[STAGES];
  assign out_mu  = quotient[STAGES];

endmodule
