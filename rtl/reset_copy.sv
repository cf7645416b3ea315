// Copy of the other domain's reset, asserted and released at this clock's edges.
module reset_copy (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // The first stage is cleared at once, so a reset pulse shorter than a
  // clock period is still seen. The second stage has no clear: it is the
  // only flip-flop that samples the first, so every flip-flop behind the
  // copy sees it change at the same edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // Test mode passes the port straight through so that scan controls reset
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
