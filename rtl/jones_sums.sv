// Result sums of a point, gathered from the lanes' running sums.
module jones_sums
  import jones_pkg::*;
#(
  parameter int        LANES    = 4,
  parameter schedule_t SCHEDULE = make_schedule(LANES)
) (
  input  logic                          clk,
  input  logic [MAX_SLOTS-1:0]          slot_hot,   // slot whose sums are final in the lanes
  input  logic [LANES-1:0][SUM_W-1:0]   lane_sum,
  output logic [TARGETS-1:0][SUM_W-1:0] total
);

  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    localparam int W = target_width(t);

    localparam slot_mask_t ALL_ENDS  = target_ends(SCHEDULE, t);
    localparam slot_mask_t FIRST_END = ALL_ENDS & ~(ALL_ENDS - 1'b1);

    logic [LANES-1:0][W-1:0] part;     // each lane's sum while it ends here

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam slot_mask_t END = run_ends(SCHEDULE, t, l);

      if (END == '0) begin : g_apart
        assign part[l] = '0;
      end else if (next_point(t) || run_count(SCHEDULE, t) == 1) begin : g_whole
        assign part[l] = lane_sum[l][W-1:0];
      end else begin : g_ends
        assign part[l] = lane_sum[l][W-1:0] & {W{|(slot_hot & END)}};
      end
    end

    if (next_point(t)) begin : g_det
      // D of the next point ends every lane that holds it, so it is read
      // straight from the lanes when the point is loaded
      always_comb begin
        total[t] = '0;
        for (int l = 0; l < LANES; l++) begin
          total[t] = total[t] + SUM_W'($signed(part[l]));
        end
      end
    end else begin : g_kept
      logic [W-1:0] kept;
      logic [W-1:0] next_kept;

      if (run_count(SCHEDULE, t) == 1) begin : g_whole
        always_comb begin
          next_kept = '0;
          for (int l = 0; l < LANES; l++) begin
            next_kept = next_kept | part[l];
          end
        end
      end else begin : g_split
        // The earliest end starts the sum, the later ones add to it
        always_comb begin
          next_kept = (|(slot_hot & FIRST_END)) ? '0 : kept;
          for (int l = 0; l < LANES; l++) begin
            next_kept = next_kept + part[l];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (|(slot_hot & ALL_ENDS)) begin
          kept <= next_kept;
        end
      end

      assign total[t] = SUM_W'($signed(kept));
    end
  end

endmodule
