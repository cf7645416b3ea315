// Two-stage synchronizer for a single level signal.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset on either stage: after a reset of the receiving domain the
  // output must keep following the sending domain's true level.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
