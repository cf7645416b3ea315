// Pipelined CORDIC in vectoring mode, giving the phase in turns.
module tracker_cordic #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [13:0]          in_x,        // X0 = x * 8
  input  logic [17:0]          in_q,        // Y0
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_phase    // turns, 16 fraction bits
);

  // Each stage resolves three iterations, and the first also rotates the
  // left half-plane onto the right.
  localparam int STAGES = 5;

  function automatic logic [15:0] angle(input int i);
    case (i)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      default: angle = 16'd1;
    endcase
  endfunction

  logic                 valid [STAGES+1];
  logic [TAG_WIDTH-1:0] tag   [STAGES+1];
  logic signed [19:0]   xs    [STAGES+1];
  logic signed [19:0]   ys    [STAGES+1];
  logic [15:0]          zs    [STAGES+1];

  // PRE-ROTATION
  logic signed [19:0] x_start;
  logic signed [19:0] y_start;

  assign x_start = 20'(signed'({in_x, 3'b000}));
  assign y_start = 20'(signed'(in_q));

  assign valid[0] = in_valid;
  assign tag[0]   = in_tag;
  assign xs[0]    = in_x[13] ? -x_start : x_start;
  assign ys[0]    = in_x[13] ? -y_start : y_start;
  assign zs[0]    = in_x[13] ? 16'h8000 : 16'h0000;

  // ITERATIONS
  // Both updates of an iteration use X and Y from before it.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic [15:0]        z_next;

    always_comb begin
      logic signed [19:0] x_shift;
      logic signed [19:0] y_shift;
      x_next = xs[s];
      y_next = ys[s];
      z_next = zs[s];
      for (int i = 3 * s; i < 3 * s + 3 && i < 14; i++) begin
        x_shift = x_next >>> i;
        y_shift = y_next >>> i;
        if (!y_next[19]) begin
          x_next = x_next + y_shift;
          y_next = y_next - x_shift;
          z_next = z_next + angle(i);
        end else begin
          x_next = x_next - y_shift;
          y_next = y_next + x_shift;
          z_next = z_next - angle(i);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
        tag[s+1]   <= '0;
      end else begin
        valid[s+1] <= valid[s];
        tag[s+1]   <= tag[s];
      end
    end

    always_ff @(posedge clk) begin
      xs[s+1] <= x_next;
      ys[s+1] <= y_next;
      zs[s+1] <= z_next;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag   = tag[STAGES];
  assign out_phase = zs[STAGES];

endmodule
