// Register file and host handshake on clk_reg, request side of the bridge.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_down,      // core reset seen in this domain

  // HOST PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // BRIDGE
  output logic        bridge_req,
  output logic        req_forced,
  output logic        req_we,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_sync,
  input  logic        ans_err,
  input  logic [31:0] ans_rdata
);

  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_GRID_STEP  = 10'h002;
  localparam logic [9:0] ADDR_GRID_START = 10'h003;
  localparam logic [9:0] ADDR_GATE_START = 10'h004;
  localparam logic [9:0] ADDR_GATE_WIDTH = 10'h005;
  localparam logic [9:0] ADDR_TAPER_LEN  = 10'h006;

  localparam logic [2:0] LAST_FORCED = 3'd5;

  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_LAUNCH,
    XFER_WAIT
  } xfer_state_t;

  // HOST REQUEST EDGE
  // armed and was_running have no reset on purpose. armed is cleared at the
  // first edge of a reset and set again by any low reg_req during it, so a
  // request raised while the synchronizer is still releasing is served and one
  // held high through the whole reset is not.
  logic running;
  logic was_running;
  logic armed;
  logic host_pending;
  logic host_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign host_take = running && reg_req && armed && !host_pending;

  always_ff @(posedge clk) begin
    was_running <= running;
    if (!reg_req) begin
      armed <= 1'b1;
    end else if ((!running && was_running) || host_take) begin
      armed <= 1'b0;
    end
  end

  // REGISTER FILE
  logic        ctrl_run;
  logic        access_err;
  logic [31:0] grid_step;
  logic [31:0] grid_start;
  logic [10:0] gate_start;
  logic [11:0] gate_width;
  logic [8:0]  taper_len;

  // FORCED COPY SOURCE
  logic        forced_pending;
  logic [2:0]  forced_index;
  logic [9:0]  forced_addr;
  logic [31:0] forced_data;

  always_comb begin
    case (forced_index)
      3'd0: begin
        forced_addr = ADDR_GRID_STEP;
        forced_data = grid_step;
      end
      3'd1: begin
        forced_addr = ADDR_GRID_START;
        forced_data = grid_start;
      end
      3'd2: begin
        forced_addr = ADDR_GATE_START;
        forced_data = {21'd0, gate_start};
      end
      3'd3: begin
        forced_addr = ADDR_GATE_WIDTH;
        forced_data = {20'd0, gate_width};
      end
      3'd4: begin
        forced_addr = ADDR_TAPER_LEN;
        forced_data = {23'd0, taper_len};
      end
      default: begin
        forced_addr = ADDR_CTRL;
        forced_data = {31'd0, ctrl_run};
      end
    endcase
  end

  // REQUEST HOLDING REGISTER
  xfer_state_t xfer_state;
  logic        load_forced;
  logic        load_host;

  assign load_forced = !core_down && xfer_state == XFER_IDLE && !ack_sync && forced_pending;
  assign load_host   = !core_down && xfer_state == XFER_IDLE && !ack_sync && !forced_pending && host_pending;

  always_ff @(posedge clk) begin
    if (load_forced) begin
      req_forced <= 1'b1;
      req_we     <= 1'b1;
      req_addr   <= forced_addr;
      req_wdata  <= forced_data;
    end else if (load_host) begin
      req_forced <= 1'b0;
      req_we     <= reg_we;
      req_addr   <= reg_addr;
      req_wdata  <= reg_wdata;
    end
  end

  // TRANSFER SEQUENCE
  // A transfer that is with the core when a core reset arrives is not
  // dropped at once. The core holds its ack through the reset if it had
  // performed the access, and after a reset of a few ns it may still take a
  // request raised at the edge at which core_down rose. So the transfer
  // waits six cycles for the ack before it is refused, longer than either
  // ack takes. A forced transfer that met a core reset is sent again.
  localparam logic [2:0] DOWN_WAIT = 3'd6;

  logic       xfer_done;
  logic       xfer_refused;
  logic       xfer_met_reset;
  logic       host_done;
  logic       host_in_flight;
  logic [2:0] down_wait;
  logic       status_read;

  assign xfer_done      = xfer_state == XFER_WAIT && ack_sync;
  assign xfer_refused   = xfer_state == XFER_WAIT && !ack_sync && down_wait == DOWN_WAIT;
  assign xfer_met_reset = core_down || down_wait != 3'd0;
  assign host_done      = xfer_done && !req_forced;
  assign host_in_flight = xfer_state == XFER_WAIT && !req_forced;
  assign status_read    = !reg_we && reg_addr == ADDR_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_wait <= 3'd0;
    end else if (xfer_state != XFER_WAIT || ack_sync) begin
      down_wait <= 3'd0;
    end else if (core_down || down_wait != 3'd0) begin
      down_wait <= down_wait + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_state     <= XFER_IDLE;
      bridge_req     <= 1'b0;
      forced_pending <= 1'b1;
      forced_index   <= 3'd0;
    end else begin
      case (xfer_state)
        XFER_IDLE: begin
          if (load_forced || load_host) begin
            xfer_state <= XFER_LAUNCH;
          end
        end
        XFER_LAUNCH: begin
          if (core_down) begin
            xfer_state <= XFER_IDLE;
          end else begin
            bridge_req <= 1'b1;
            xfer_state <= XFER_WAIT;
          end
        end
        default: begin
          if (xfer_done || xfer_refused) begin
            bridge_req <= 1'b0;
            xfer_state <= XFER_IDLE;
          end
          if (xfer_done && req_forced && !xfer_met_reset) begin
            if (forced_index == LAST_FORCED) begin
              forced_pending <= 1'b0;
            end
            forced_index <= forced_index + 3'd1;
          end
        end
      endcase

      // A core reset re-arms the copy of the register file
      if (core_down) begin
        forced_pending <= 1'b1;
        forced_index   <= 3'd0;
      end
    end
  end

  // HOST COMPLETION
  logic host_wrote;

  assign host_wrote = host_done && req_we && !ans_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= 32'd0;
      access_err   <= 1'b0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      if (host_take) begin
        host_pending <= 1'b1;
      end

      // A core reset refuses a pending access at once, unless the access is
      // with the core, which is refused only when no ack has come. core_down
      // is looked at one cycle after the request is taken, so a request
      // raised in the first cycle after rst_core_n rises waits for the copy
      // instead of failing.
      if (host_pending && ((core_down && !host_in_flight) || (host_in_flight && xfer_refused))) begin
        host_pending <= 1'b0;
        reg_ack      <= 1'b1;
        if (status_read) begin
          reg_rdata <= {29'd0, 1'b1, access_err, 1'b0};
        end else begin
          access_err <= 1'b1;
        end
      end else if (host_done) begin
        // The core refuses a STATUS read only between its reset and the copy,
        // and the read is then answered as one refused by the reset.
        host_pending <= 1'b0;
        reg_ack      <= 1'b1;
        if (!req_we && req_addr == ADDR_STATUS) begin
          reg_rdata <= {29'd0, ans_err, access_err, ans_rdata[0]};
        end else begin
          reg_rdata <= ans_rdata;
          if (ans_err) begin
            access_err <= 1'b1;
          end
        end
        if (!ans_err && req_we && req_addr == ADDR_STATUS && req_wdata[1]) begin
          access_err <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run   <= 1'b0;
      grid_step  <= 32'h0000_8000;
      grid_start <= 32'h0001_0000;
      gate_start <= 11'd0;
      gate_width <= 12'd2048;
      taper_len  <= 9'd0;
    end else if (host_wrote) begin
      case (req_addr)
        ADDR_CTRL:       ctrl_run   <= req_wdata[0];
        ADDR_GRID_STEP:  grid_step  <= req_wdata;
        ADDR_GRID_START: grid_start <= req_wdata;
        ADDR_GATE_START: gate_start <= req_wdata[10:0];
        ADDR_GATE_WIDTH: gate_width <= req_wdata[11:0];
        ADDR_TAPER_LEN:  taper_len  <= req_wdata[8:0];
        default: ;
      endcase
    end
  end

endmodule
