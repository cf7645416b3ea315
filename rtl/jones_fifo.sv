// Sixteen-word result FIFO in front of the result stream.
module jones_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_final,    // the pass's last word
  output logic        pop,           // an entry leaves for the output register
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic [63:0] m_res_tdata,
  output logic [1:0]  m_res_tuser,
  output logic        m_res_tlast
);

  // Points enter whole and in order, so entry 4p + k always holds word k and
  // the read pointer gives the word index. Word 0 keeps only its exponent and
  // mantissa: its point index is counted on the way out.
  logic [15:0][63:0] entry;
  logic [4:0]        write_ptr;
  logic [4:0]        read_ptr;
  logic [10:0]       point_out;
  logic              final_in;       // the last word is inside
  logic [4:0]        count;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    if (i % 4 == 0) begin : g_head
      logic [35:0] kept;

      always_ff @(posedge clk) begin
        if (push && write_ptr[3:0] == 4'(i)) begin
          kept <= {push_data[63:56], push_data[27:0]};
        end
      end

      assign entry[i] = {kept[35:28], 17'd0, point_out, kept[27:0]};
    end else begin : g_rest
      always_ff @(posedge clk) begin
        if (push && write_ptr[3:0] == 4'(i)) begin
          entry[i] <= push_data;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      point_out <= '0;
      final_in  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
      if (pop && read_ptr[1:0] == 2'd3) begin
        point_out <= point_out + 11'd1;
      end
      if (push && push_final) begin
        final_in <= 1'b1;
      end else if (pop && head_last) begin
        final_in <= 1'b0;
      end
    end
  end

  // Once the last word is in, it is the one that leaves the FIFO last
  logic        head_valid;
  logic        head_last;
  logic        out_free;

  assign count      = write_ptr - read_ptr;
  assign head_valid = count != 5'd0;
  assign head_last  = final_in && count == 5'd1;
  assign out_free   = !m_res_tvalid || m_res_tready;
  assign pop        = head_valid && out_free;

  // OUTPUT REGISTER
  // The ports come straight from flip-flops, because the result stream's
  // 4.8 ns output budget leaves no room for the entry multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_res_tvalid <= 1'b0;
      m_res_tuser  <= 2'd0;
      m_res_tlast  <= 1'b0;
    end else begin
      if (out_free) begin
        m_res_tvalid <= head_valid;
      end
      if (pop) begin
        m_res_tuser <= read_ptr[1:0];
        m_res_tlast <= head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_res_tdata <= entry[read_ptr[3:0]];
    end
  end

endmodule
