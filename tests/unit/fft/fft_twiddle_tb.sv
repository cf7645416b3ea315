`timescale 1ns / 1ps

module fft_twiddle_tb;

  localparam int REQUESTS = 2048;
  // The expansion of a request in cycle n is on cos_out and sin_out in cycle
  // n + 4, which the loop reads just after the edge that closes cycle n + 3
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = ~clk;

  // TABLE AND UNIT
  logic               request;
  logic [9:0]         index;
  logic               tw_men;
  logic [7:0]         tw_addr;
  logic [31:0]        tw_dout;
  logic signed [16:0] cos_out;
  logic signed [16:0] sin_out;

  sram_256x32 u_table (
    .clk   (clk),
    .men   (tw_men),
    .wen   (1'b0),
    .addr  (tw_addr),
    .din   (32'd0),
    .bm    (32'hffff_ffff),
    .dout  (tw_dout),
    .wrote ()
  );

  fft_twiddle u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .index   (index),
    .tw_men  (tw_men),
    .tw_addr (tw_addr),
    .tw_dout (tw_dout),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  // VECTORS
  logic [9:0]  vector_index [REQUESTS];
  logic [16:0] vector_cos [REQUESTS];
  logic [16:0] vector_sin [REQUESTS];
  string       folder;

  initial begin
    int file;
    int fields;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder given");
    end
    $readmemh({folder, "/twiddle.hex"}, u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
    file = $fopen({folder, "/expansion.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/expansion.txt", folder);
    end
    for (int line = 0; line < REQUESTS; line++) begin
      fields = $fscanf(file, "%h %h %h\n", vector_index[line], vector_cos[line], vector_sin[line]);
      if (fields != 3) begin
        $fatal(1, "expansion.txt line %0d unreadable", line + 1);
      end
    end
    $fclose(file);
  end

  // STIMULUS AND CHECK
  int passed = 0;
  int failed = 0;
  bit seen_axis [4];

  initial begin
    request = 1'b0;
    index = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int step = 0; step < REQUESTS + LATENCY; step++) begin
      if (step < REQUESTS) begin
        request <= 1'b1;
        index <= vector_index[step];
      end else begin
        request <= 1'b0;
      end
      @(posedge clk);
      if (step >= LATENCY) begin
        int line;
        line = step - LATENCY;
        #1;
        if (cos_out === signed'(vector_cos[line]) && sin_out === signed'(vector_sin[line])) begin
          passed++;
          case (vector_index[line])
            10'd0: seen_axis[0] = 1'b1;
            10'd256: seen_axis[1] = 1'b1;
            10'd512: seen_axis[2] = 1'b1;
            10'd768: seen_axis[3] = 1'b1;
            default: ;
          endcase
        end else begin
          failed++;
          if (failed <= 20) begin
            $display("MISMATCH k=%0d: cos %0d sin %0d, expected %0d %0d", vector_index[line],
                     cos_out, sin_out, signed'(vector_cos[line]), signed'(vector_sin[line]));
          end
        end
      end
    end
    foreach (seen_axis[axis]) begin
      if (!seen_axis[axis]) begin
        failed++;
        $display("MISSING k=%0d among the passing indices", axis * 256);
      end
    end
    $display("twiddle: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("twiddle expansion differs from the model");
    end
    $finish;
  end

endmodule
