// Writes the grid points of a captured sweep into a record pair.
module record_writer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ev_point,
  input  logic [15:0]      ev_x,
  input  logic [15:0]      ev_y,
  input  logic             wr_enable,
  input  logic             wr_pair,
  input  logic             wr_clear,
  output logic [11:0]      wr_count,

  // RECORD PORTS
  output logic [3:0]       rec_men,
  output logic [3:0]       rec_wen,
  output logic [3:0][9:0]  rec_addr,
  output logic [3:0][31:0] rec_din,
  output logic [3:0][31:0] rec_bm
);

  logic write;

  assign write = ev_point && wr_enable && !wr_count[11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_count <= 12'd0;
    end else if (wr_clear) begin
      wr_count <= 12'd0;
    end else if (write) begin
      wr_count <= wr_count + 12'd1;
    end
  end

  // RECORD REQUESTS
  // Point j lands in word j mod 1024, in the upper half from point 1024 on.
  logic [31:0] half_mask;

  assign half_mask = wr_count[10] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rec_men[r]  = write && wr_pair == r[1];
      rec_wen[r]  = 1'b1;
      rec_addr[r] = wr_count[9:0];
      rec_bm[r]   = half_mask;
    end
    rec_din[0] = {ev_x, ev_x};
    rec_din[1] = {ev_y, ev_y};
    rec_din[2] = {ev_x, ev_x};
    rec_din[3] = {ev_y, ev_y};
  end

endmodule
