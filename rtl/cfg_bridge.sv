// Core side of the register bridge: configuration, counters and table access.
module cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_down,       // register side reset seen in this domain
  input  logic        test_mode,

  // BRIDGE
  input  logic        req_sync,
  input  logic        req_forced,
  input  logic        req_we,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        bridge_ack,
  output logic        ans_err,
  output logic [31:0] ans_rdata,

  // SPAN STATE
  input  logic        idle,
  input  logic        busy,
  input  logic        cfg_capture,
  output logic        run,

  // CONFIGURATION
  output logic [31:0] cfg_grid_step,
  output logic [31:0] cfg_grid_start,
  output logic [10:0] cfg_gate_start,
  output logic [11:0] cfg_gate_width,
  output logic [8:0]  cfg_taper_len,

  // COUNTER EVENTS
  input  logic        dropped,
  input  logic        overrun,
  input  logic        skipped,
  input  logic        abandoned,
  input  logic        span_done,

  // TABLES
  output logic        tw_men,
  output logic        tw_wen,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_din,
  input  logic [31:0] tw_dout,
  input  logic        tw_wrote,
  output logic        tp_men,
  output logic        tp_wen,
  output logic [7:0]  tp_addr,
  output logic [15:0] tp_din,
  input  logic [15:0] tp_dout,
  input  logic        tp_wrote
);

  typedef enum logic [2:0] {
    ACC_REARM,
    ACC_IDLE,
    ACC_EXEC,
    ACC_READ,
    ACC_WRITE,
    ACC_ANSWER,
    ACC_ACK
  } acc_state_t;

  // ADDRESS DECODE
  logic in_regs;
  logic in_taper;
  logic in_twiddle;
  logic [7:0] reg_index;
  logic is_ctrl;
  logic is_status;
  logic is_config;
  logic is_counter;
  logic allowed;

  assign in_regs    = req_addr[9:8] == 2'd0;
  assign in_taper   = req_addr[9:8] == 2'd1;
  assign in_twiddle = req_addr[9:8] == 2'd2;
  assign reg_index  = req_addr[7:0];
  assign is_ctrl    = in_regs && reg_index == 8'h00;
  assign is_status  = in_regs && reg_index == 8'h01;
  assign is_config  = in_regs && reg_index >= 8'h02 && reg_index <= 8'h06;
  assign is_counter = in_regs && reg_index >= 8'h10 && reg_index <= 8'h14;
  assign allowed    = idle || req_forced;

  // COPY AFTER A CORE RESET
  // After a short core reset, a request raised as the register side saw the
  // reset can still reach the core ahead of the copy. A host access is then
  // refused with no effect, and so is a forced CTRL write that comes before
  // the copy's first write (GRID_STEP), so that RUN never rises on a cleared
  // configuration. test_mode ends the wait, because a test-mode reset
  // between two clk_reg edges brings no copy and would leave every host
  // access refused.
  logic copy_pending;
  logic copy_started;
  logic held;

  assign held = copy_pending && (!req_forced || (is_ctrl && !copy_started));

  // ACCESS SEQUENCE
  acc_state_t acc_state;
  logic [1:0] read_wait;
  logic       exec;
  logic       table_read;
  logic       table_write;

  assign exec        = acc_state == ACC_EXEC;
  assign table_read  = (in_taper || in_twiddle) && !req_we && idle && !held;
  assign table_write = (in_taper || in_twiddle) && req_we && idle && !held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_state <= ACC_REARM;
      read_wait <= 2'd0;
    end else begin
      case (acc_state)
        ACC_REARM: begin
          if (!req_sync) begin
            acc_state <= ACC_IDLE;
          end
        end
        ACC_IDLE: begin
          if (req_sync) begin
            acc_state <= ACC_EXEC;
          end
        end
        ACC_EXEC: begin
          if (table_read) begin
            read_wait <= 2'd2;
            acc_state <= ACC_READ;
          end else if (table_write) begin
            acc_state <= ACC_WRITE;
          end else begin
            acc_state <= ACC_ANSWER;
          end
        end
        ACC_READ: begin
          read_wait <= read_wait - 2'd1;
          if (read_wait == 2'd0) begin
            acc_state <= ACC_ANSWER;
          end
        end
        ACC_WRITE, ACC_ANSWER: begin
          acc_state <= ACC_ACK;
        end
        default: begin
          if (!req_sync) begin
            acc_state <= ACC_IDLE;
          end
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // ack has no reset, so an access performed before a core reset stays
  // acknowledged through it and the register side answers it as performed.
  // It rises a cycle after the answer word is loaded, and for a table write
  // from the table's own request registers, at the edge at which the macro
  // takes the write.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      bridge_ack <= 1'b0;
    end else if (acc_state == ACC_ANSWER || tw_wrote || tp_wrote) begin
      bridge_ack <= 1'b1;
    end
  end

  // TABLE PORTS
  assign tw_men  = exec && in_twiddle && (table_read || table_write);
  assign tw_wen  = req_we;
  assign tw_addr = req_addr[7:0];
  assign tw_din  = req_wdata;
  assign tp_men  = exec && in_taper && (table_read || table_write);
  assign tp_wen  = req_we;
  assign tp_addr = req_addr[7:0];
  assign tp_din  = req_wdata[15:0];

  // CORE COPY OF CTRL AND CONFIGURATION
  logic        config_write;
  logic        run_bit;
  logic [31:0] grid_step;
  logic [31:0] grid_start;
  logic [10:0] gate_start;
  logic [11:0] gate_width;
  logic [8:0]  taper_len;

  assign config_write = exec && req_we && is_config && allowed && !held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b1;
      copy_started <= 1'b0;
    end else if (test_mode) begin
      copy_pending <= 1'b0;
    end else if (exec && req_forced && req_we) begin
      if (in_regs && reg_index == 8'h02) begin
        copy_started <= 1'b1;
      end
      if (is_ctrl && copy_started) begin
        copy_pending <= 1'b0;
      end
    end
  end

  // reg_down clears the run bit as well as masking it, so that it stays 0
  // until the register side has copied its file back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_bit <= 1'b0;
    end else if (reg_down) begin
      run_bit <= 1'b0;
    end else if (exec && req_we && is_ctrl && !held) begin
      run_bit <= req_wdata[0];
    end
  end

  assign run = run_bit && !reg_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_step  <= 32'h0000_8000;
      grid_start <= 32'h0001_0000;
      gate_start <= 11'd0;
      gate_width <= 12'd2048;
      taper_len  <= 9'd0;
    end else if (config_write) begin
      case (reg_index[2:0])
        3'd2:    grid_step  <= req_wdata;
        3'd3:    grid_start <= req_wdata;
        3'd4:    gate_start <= req_wdata[10:0];
        3'd5:    gate_width <= req_wdata[11:0];
        default: taper_len  <= req_wdata[8:0];
      endcase
    end
  end

  // SPAN COPIES
  // The front end follows the core copy only between spans, so a forced
  // write during a span leaves that span's grid alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_step  <= 32'h0000_8000;
      cfg_grid_start <= 32'h0001_0000;
    end else if (!busy) begin
      cfg_grid_step  <= grid_step;
      cfg_grid_start <= grid_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gate_start <= 11'd0;
      cfg_gate_width <= 12'd2048;
      cfg_taper_len  <= 9'd0;
    end else if (cfg_capture) begin
      cfg_gate_start <= gate_start;
      cfg_gate_width <= gate_width;
      cfg_taper_len  <= taper_len;
    end
  end

  // COUNTERS
  logic [15:0] count_dropped;
  logic [15:0] count_overruns;
  logic [15:0] count_skipped;
  logic [15:0] count_abandoned;
  logic [15:0] count_spans;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_dropped   <= 16'd0;
      count_overruns  <= 16'd0;
      count_skipped   <= 16'd0;
      count_abandoned <= 16'd0;
      count_spans     <= 16'd0;
    end else begin
      if (dropped && count_dropped != 16'hFFFF) begin
        count_dropped <= count_dropped + 16'd1;
      end
      if (overrun && count_overruns != 16'hFFFF) begin
        count_overruns <= count_overruns + 16'd1;
      end
      if (skipped && count_skipped != 16'hFFFF) begin
        count_skipped <= count_skipped + 16'd1;
      end
      if (abandoned && count_abandoned != 16'hFFFF) begin
        count_abandoned <= count_abandoned + 16'd1;
      end
      if (span_done && count_spans != 16'hFFFF) begin
        count_spans <= count_spans + 16'd1;
      end
    end
  end

  // ANSWER
  logic [31:0] reg_value;
  logic        refused;

  always_comb begin
    reg_value = 32'd0;
    if (is_ctrl) begin
      reg_value = {31'd0, run_bit};
    end else if (is_status) begin
      reg_value = {31'd0, idle};
    end else if (is_config) begin
      case (reg_index[2:0])
        3'd2:    reg_value = grid_step;
        3'd3:    reg_value = grid_start;
        3'd4:    reg_value = {21'd0, gate_start};
        3'd5:    reg_value = {20'd0, gate_width};
        default: reg_value = {23'd0, taper_len};
      endcase
    end else if (is_counter) begin
      case (reg_index[2:0])
        3'd0:    reg_value = {16'd0, count_dropped};
        3'd1:    reg_value = {16'd0, count_overruns};
        3'd2:    reg_value = {16'd0, count_skipped};
        3'd3:    reg_value = {16'd0, count_abandoned};
        default: reg_value = {16'd0, count_spans};
      endcase
    end
  end

  assign refused = held || ((is_config || in_taper || in_twiddle) && !allowed);

  always_ff @(posedge clk) begin
    if (req_sync && !bridge_ack) begin
      if (exec) begin
        ans_err   <= refused;
        ans_rdata <= (req_we || refused) ? 32'd0 : reg_value;
      end else if (acc_state == ACC_READ && read_wait == 2'd0) begin
        ans_err   <= 1'b0;
        ans_rdata <= in_taper ? {16'd0, tp_dout} : tw_dout;
      end
    end
  end

endmodule
