// Smallest right shift that brings two signed values into a narrower range.
module jones_norm #(
  parameter int IN_W  = 37,
  parameter int OUT_W = 28,
  parameter int SH_W  = 4
) (
  input  logic [IN_W-1:0]  re,
  input  logic [IN_W-1:0]  im,
  output logic [SH_W-1:0]  shift,
  output logic [OUT_W-1:0] re_out,
  output logic [OUT_W-1:0] im_out
);

  localparam int SPAN = IN_W - OUT_W;

  // A bit that differs from the sign must stay inside the output range
  logic [SPAN-1:0] differs;

  assign differs = (re[IN_W-2:OUT_W-1] ^ {SPAN{re[IN_W-1]}})
                 | (im[IN_W-2:OUT_W-1] ^ {SPAN{im[IN_W-1]}});

  always_comb begin
    shift = '0;
    for (int i = 0; i < SPAN; i++) begin
      if (differs[i]) begin
        shift = SH_W'(i + 1);
      end
    end
  end

  assign re_out = OUT_W'($signed(re) >>> shift);
  assign im_out = OUT_W'($signed(im) >>> shift);

endmodule
