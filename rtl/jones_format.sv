// Result word of one point: normalized mantissas and exponent.
module jones_format
  import jones_pkg::*;
(
  input  logic [1:0]                    word,            // index within the point
  input  logic                          first,           // point 0 has no predecessor
  input  logic [5:0]                    emax,
  input  logic [5:0]                    det_shift,       // nD + nD'
  input  logic [TARGETS-1:0][SUM_W-1:0] total,
  output logic [63:0]                   data
);

  logic [SUM_W-1:0] re;
  logic [SUM_W-1:0] im;

  always_comb begin
    case (word)
      2'd0: begin
        re = total[TRACE];
        im = '0;
      end
      2'd1: begin
        re = total[PHASE_RE];
        im = total[PHASE_IM];
      end
      2'd2: begin
        re = total[TRM_RE];
        im = total[TRM_IM];
      end
      default: begin
        re = total[DETM_RE];
        im = total[DETM_IM];
      end
    endcase
  end

  logic [3:0]  shift;
  logic [27:0] re_mantissa;
  logic [27:0] im_mantissa;

  jones_norm #(
    .IN_W  (SUM_W),
    .OUT_W (28),
    .SH_W  (4)
  ) u_norm (
    .re     (re),
    .im     (im),
    .shift  (shift),
    .re_out (re_mantissa),
    .im_out (im_mantissa)
  );

  // Words 1 and 3 carry products of two determinants, words 0 and 2 of two responses
  logic [7:0] base;
  logic [7:0] exponent;

  assign base     = word[0] ? {emax, 2'b00} + 8'(det_shift) : {1'b0, emax, 1'b0};
  assign exponent = base + 8'(shift);

  always_comb begin
    // The FIFO adds the point index to word 0
    if (word == 2'd0) begin
      data = {exponent, 28'd0, re_mantissa};
    end else if (first) begin
      data = {8'hFF, 56'd0};
    end else begin
      data = {exponent, im_mantissa, re_mantissa};
    end
  end

endmodule
