// Time-gate weight for each point of the gate pass, from the taper table.
module gate_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,              // job start, takes the gate settings
  input  logic [10:0]        cfg_gate_start,
  input  logic [11:0]        cfg_gate_width,
  input  logic [8:0]         cfg_taper_len,
  input  logic               request,
  input  logic [10:0]        position,
  output logic               tp_men,
  output logic [7:0]         tp_addr,
  input  logic [15:0]        tp_dout,
  output logic signed [16:0] weight             // valid three cycles after tp_men
);

  // GATE SETTINGS
  logic signed [12:0] flat_end;                 // gw - L
  logic [7:0]         tail_base;                // gw - 1 + g0, low bits

  always_ff @(posedge clk) begin
    if (load) begin
      flat_end <= 13'(cfg_gate_width) - 13'(cfg_taper_len);
      tail_base <= 8'(cfg_gate_width) - 8'd1 + 8'(cfg_gate_start);
    end
  end

  // REGION
  logic [10:0] time_index;
  logic [10:0] delay;
  logic [7:0]  tail_entry;
  logic        in_head;
  logic        in_flat;
  logic        in_gate;
  logic        use_taper;

  // The falling taper entry gw - 1 - d is below 256 wherever it is used, so
  // its low byte comes from the time index and a constant taken at job
  // start, without waiting for d.
  assign time_index = {<<{position}};
  assign delay = time_index - cfg_gate_start;
  assign tail_entry = tail_base - time_index[7:0];
  assign in_gate = 12'(delay) < cfg_gate_width;
  assign in_head = (12'(delay) < 12'(cfg_taper_len)) & in_gate;
  assign in_flat = signed'({2'b00, delay}) < flat_end;
  assign use_taper = in_head | (~in_flat & in_gate);

  // TABLE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_men <= 1'b0;
    end else begin
      tp_men <= request & use_taper;
    end
  end

  always_ff @(posedge clk) begin
    tp_addr <= in_head ? delay[7:0] : tail_entry;
  end

  // REGION DELAY
  logic [3:0][1:0] region;

  always_ff @(posedge clk) begin
    region[0] <= {use_taper, in_flat & ~in_head};
    region[1] <= region[0];
    region[2] <= region[1];
    region[3] <= region[2];
  end

  // WEIGHT
  always_comb begin
    if (region[3][1]) begin
      weight = 17'(tp_dout);
    end else if (region[3][0]) begin
      weight = 17'sd32768;
    end else begin
      weight = 17'sd0;
    end
  end

endmodule
