// Buckram-OVA receiver block: front end, transforms, Jones pass and register bridge.
module ova_rx #(
  parameter int JONES_LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // ADC STREAM
  input  logic        s_adc_tvalid,
  input  logic [47:0] s_adc_tdata,
  input  logic [1:0]  s_adc_tuser,
  input  logic        s_adc_tlast,

  // RESULT STREAM
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic [63:0] m_res_tdata,
  output logic [1:0]  m_res_tuser,
  output logic        m_res_tlast,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;
  logic core_up_in_reg_n;
  logic reg_up_in_core_n;
  logic core_down;
  logic reg_down;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  reset_copy u_core_down_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_up_in_reg_n)
  );

  reset_copy u_reg_down_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_up_in_core_n)
  );

  assign core_down = !core_up_in_reg_n;
  assign reg_down  = !reg_up_in_core_n;

  // REGISTER BRIDGE
  logic        bridge_req;
  logic        bridge_ack;
  logic        req_sync;
  logic        ack_sync;
  logic        req_forced;
  logic        req_we;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ans_err;
  logic [31:0] ans_rdata;

  reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .core_down  (core_down),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .bridge_req (bridge_req),
    .req_forced (req_forced),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_sync   (ack_sync),
    .ans_err    (ans_err),
    .ans_rdata  (ans_rdata)
  );

  sync_cell u_req_sync (
    .clk (clk_core),
    .d   (bridge_req),
    .q   (req_sync)
  );

  sync_cell u_ack_sync (
    .clk (clk_reg),
    .d   (bridge_ack),
    .q   (ack_sync)
  );

  logic        run;
  logic        idle;
  logic        busy;
  logic        cfg_capture;
  logic [31:0] cfg_grid_step;
  logic [31:0] cfg_grid_start;
  logic [10:0] cfg_gate_start;
  logic [11:0] cfg_gate_width;
  logic [8:0]  cfg_taper_len;
  logic        dropped;
  logic        skipped;
  logic        abandoned;
  logic        span_done;
  logic        bridge_tw_men;
  logic        bridge_tw_wen;
  logic [7:0]  bridge_tw_addr;
  logic [31:0] bridge_tw_din;
  logic        bridge_tp_men;
  logic        bridge_tp_wen;
  logic [7:0]  bridge_tp_addr;
  logic [15:0] bridge_tp_din;
  logic [31:0] twiddle_dout;
  logic [15:0] taper_dout;
  logic        twiddle_wrote;
  logic        taper_wrote;

  // FRONT END
  logic        pipe_clk;
  logic        tracker_pending;
  logic        word_valid;
  logic [13:0] word_x;
  logic [13:0] word_dx;
  logic [13:0] word_dy;
  logic        word_first;
  logic        word_state;
  logic        word_ready;
  logic        word_last;
  logic        word_restart;
  logic        trk_word;
  logic        trk_point;
  logic [15:0] trk_mu;
  logic        trk_overrun;
  logic        trk_end;
  logic        trk_restart;
  logic        trk_start;
  logic        trk_state;
  logic        trk_ready;
  logic        ev_point;
  logic [15:0] ev_x;
  logic [15:0] ev_y;
  logic        ev_overrun;
  logic        ev_end;
  logic        ev_restart;
  logic        ev_start;
  logic        ev_state;
  logic        ev_ready;

  adc_input u_adc_input (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .s_adc_tvalid (s_adc_tvalid),
    .s_adc_tdata  (s_adc_tdata),
    .s_adc_tuser  (s_adc_tuser),
    .s_adc_tlast  (s_adc_tlast),
    .pending      (tracker_pending),
    .pipe_clk     (pipe_clk),
    .word_valid   (word_valid),
    .word_x       (word_x),
    .word_dx      (word_dx),
    .word_dy      (word_dy),
    .word_first   (word_first),
    .word_state   (word_state),
    .word_ready   (word_ready),
    .word_last    (word_last),
    .word_restart (word_restart),
    .dropped      (dropped)
  );

  phase_tracker u_phase_tracker (
    .clk            (pipe_clk),
    .rst_n          (core_rst_n),
    .cfg_grid_step  (cfg_grid_step),
    .cfg_grid_start (cfg_grid_start),
    .word_valid     (word_valid),
    .word_x         (word_x),
    .word_first     (word_first),
    .word_state     (word_state),
    .word_ready     (word_ready),
    .word_last      (word_last),
    .word_restart   (word_restart),
    .trk_word       (trk_word),
    .trk_point      (trk_point),
    .trk_mu         (trk_mu),
    .trk_overrun    (trk_overrun),
    .trk_end        (trk_end),
    .trk_restart    (trk_restart),
    .trk_start      (trk_start),
    .trk_state      (trk_state),
    .trk_ready      (trk_ready),
    .pending        (tracker_pending)
  );

  farrow_resampler u_farrow_resampler (
    .clk         (pipe_clk),
    .rst_n       (core_rst_n),
    .word_valid  (word_valid),
    .word_dx     (word_dx),
    .word_dy     (word_dy),
    .trk_word    (trk_word),
    .trk_point   (trk_point),
    .trk_mu      (trk_mu),
    .trk_overrun (trk_overrun),
    .trk_end     (trk_end),
    .trk_restart (trk_restart),
    .trk_start   (trk_start),
    .trk_state   (trk_state),
    .trk_ready   (trk_ready),
    .ev_point    (ev_point),
    .ev_x        (ev_x),
    .ev_y        (ev_y),
    .ev_overrun  (ev_overrun),
    .ev_end      (ev_end),
    .ev_restart  (ev_restart),
    .ev_start    (ev_start),
    .ev_state    (ev_state),
    .ev_ready    (ev_ready)
  );

  // SPAN CONTROL AND RECORD WRITER
  logic             wr_enable;
  logic             wr_pair;
  logic             wr_clear;
  logic [11:0]      wr_count;
  logic             job_start;
  logic [1:0]       job_record;
  logic             job_done;
  logic             jones_start;
  logic             jones_done;
  logic [1:0]       own_rec_engine;
  logic             own_out_jones;
  logic [3:0]       writer_rec_men;
  logic [3:0]       writer_rec_wen;
  logic [3:0][9:0]  writer_rec_addr;
  logic [3:0][31:0] writer_rec_din;
  logic [3:0][31:0] writer_rec_bm;

  span_control u_span_control (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ev_point       (ev_point),
    .ev_overrun     (ev_overrun),
    .ev_end         (ev_end),
    .ev_restart     (ev_restart),
    .ev_start       (ev_start),
    .ev_state       (ev_state),
    .ev_ready       (ev_ready),
    .run            (run),
    .wr_enable      (wr_enable),
    .wr_pair        (wr_pair),
    .wr_clear       (wr_clear),
    .wr_count       (wr_count),
    .job_start      (job_start),
    .job_record     (job_record),
    .job_done       (job_done),
    .jones_start    (jones_start),
    .jones_done     (jones_done),
    .cfg_capture    (cfg_capture),
    .own_rec_engine (own_rec_engine),
    .own_out_jones  (own_out_jones),
    .idle           (idle),
    .busy           (busy),
    .skipped        (skipped),
    .abandoned      (abandoned),
    .span_done      (span_done)
  );

  record_writer u_record_writer (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .ev_point  (ev_point),
    .ev_x      (ev_x),
    .ev_y      (ev_y),
    .wr_enable (wr_enable),
    .wr_pair   (wr_pair),
    .wr_clear  (wr_clear),
    .wr_count  (wr_count),
    .rec_men   (writer_rec_men),
    .rec_wen   (writer_rec_wen),
    .rec_addr  (writer_rec_addr),
    .rec_din   (writer_rec_din),
    .rec_bm    (writer_rec_bm)
  );

  cfg_bridge u_cfg_bridge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .reg_down       (reg_down),
    .test_mode      (test_mode),
    .req_sync       (req_sync),
    .req_forced     (req_forced),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .bridge_ack     (bridge_ack),
    .ans_err        (ans_err),
    .ans_rdata      (ans_rdata),
    .idle           (idle),
    .busy           (busy),
    .cfg_capture    (cfg_capture),
    .run            (run),
    .cfg_grid_step  (cfg_grid_step),
    .cfg_grid_start (cfg_grid_start),
    .cfg_gate_start (cfg_gate_start),
    .cfg_gate_width (cfg_gate_width),
    .cfg_taper_len  (cfg_taper_len),
    .dropped        (dropped),
    .overrun        (ev_overrun),
    .skipped        (skipped),
    .abandoned      (abandoned),
    .span_done      (span_done),
    .tw_men         (bridge_tw_men),
    .tw_wen         (bridge_tw_wen),
    .tw_addr        (bridge_tw_addr),
    .tw_din         (bridge_tw_din),
    .tw_dout        (twiddle_dout),
    .tw_wrote       (twiddle_wrote),
    .tp_men         (bridge_tp_men),
    .tp_wen         (bridge_tp_wen),
    .tp_addr        (bridge_tp_addr),
    .tp_din         (bridge_tp_din),
    .tp_dout        (taper_dout),
    .tp_wrote       (taper_wrote)
  );

  // TRANSFORM ENGINE
  logic [3:0][5:0]  rec_exp;
  logic [3:0]       engine_rec_men;
  logic [3:0][9:0]  engine_rec_addr;
  logic [3:0][31:0] rec_dout;
  logic [3:0]       engine_buf_men;
  logic [3:0]       engine_buf_wen;
  logic [3:0][9:0]  engine_buf_addr;
  logic [3:0][31:0] engine_buf_din;
  logic [3:0][31:0] buf_dout;
  logic [5:0]       engine_resp_men;
  logic [5:0]       engine_resp_wen;
  logic [5:0][9:0]  engine_resp_addr;
  logic [5:0][31:0] engine_resp_din;
  logic             engine_tw_men;
  logic [7:0]       engine_tw_addr;
  logic             engine_tp_men;
  logic [7:0]       engine_tp_addr;

  fft_engine u_fft_engine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_record     (job_record),
    .job_done       (job_done),
    .cfg_gate_start (cfg_gate_start),
    .cfg_gate_width (cfg_gate_width),
    .cfg_taper_len  (cfg_taper_len),
    .rec_exp        (rec_exp),
    .rec_men        (engine_rec_men),
    .rec_addr       (engine_rec_addr),
    .rec_dout       (rec_dout),
    .buf_men        (engine_buf_men),
    .buf_wen        (engine_buf_wen),
    .buf_addr       (engine_buf_addr),
    .buf_din        (engine_buf_din),
    .buf_dout       (buf_dout),
    .resp_men       (engine_resp_men),
    .resp_wen       (engine_resp_wen),
    .resp_addr      (engine_resp_addr),
    .resp_din       (engine_resp_din),
    .tw_men         (engine_tw_men),
    .tw_addr        (engine_tw_addr),
    .tw_dout        (twiddle_dout),
    .tp_men         (engine_tp_men),
    .tp_addr        (engine_tp_addr),
    .tp_dout        (taper_dout)
  );

  // JONES UNIT
  logic [5:0]       jones_resp_men;
  logic [5:0][9:0]  jones_resp_addr;
  logic [5:0][31:0] resp_dout;
  logic [1:0]       jones_bufb_men;
  logic [1:0][9:0]  jones_bufb_addr;

  jones_unit #(
    .JONES_LANES (JONES_LANES)
  ) u_jones_unit (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (jones_start),
    .rec_exp      (rec_exp),
    .done         (jones_done),
    .resp_men     (jones_resp_men),
    .resp_addr    (jones_resp_addr),
    .resp_dout    (resp_dout),
    .bufb_men     (jones_bufb_men),
    .bufb_addr    (jones_bufb_addr),
    .bufb_dout    (buf_dout[3:2]),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tuser  (m_res_tuser),
    .m_res_tlast  (m_res_tlast)
  );

  // RECORDS
  // A pair belongs to the writer until span control hands it to the engine,
  // which only reads it.
  logic [3:0]       rec_men;
  logic [3:0]       rec_wen;
  logic [3:0][9:0]  rec_addr;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (own_rec_engine[r / 2]) begin
        rec_men[r]  = engine_rec_men[r];
        rec_wen[r]  = 1'b0;
        rec_addr[r] = engine_rec_addr[r];
      end else begin
        rec_men[r]  = writer_rec_men[r];
        rec_wen[r]  = writer_rec_wen[r];
        rec_addr[r] = writer_rec_addr[r];
      end
    end
  end

  sram_1024x32 u_rec0 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (rec_men[0]),
    .wen   (rec_wen[0]),
    .addr  (rec_addr[0]),
    .din   (writer_rec_din[0]),
    .bm    (writer_rec_bm[0]),
    .dout  (rec_dout[0])
  );

  sram_1024x32 u_rec1 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (rec_men[1]),
    .wen   (rec_wen[1]),
    .addr  (rec_addr[1]),
    .din   (writer_rec_din[1]),
    .bm    (writer_rec_bm[1]),
    .dout  (rec_dout[1])
  );

  sram_1024x32 u_rec2 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (rec_men[2]),
    .wen   (rec_wen[2]),
    .addr  (rec_addr[2]),
    .din   (writer_rec_din[2]),
    .bm    (writer_rec_bm[2]),
    .dout  (rec_dout[2])
  );

  sram_1024x32 u_rec3 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (rec_men[3]),
    .wen   (rec_wen[3]),
    .addr  (rec_addr[3]),
    .din   (writer_rec_din[3]),
    .bm    (writer_rec_bm[3]),
    .dout  (rec_dout[3])
  );

  // BUFFERS
  // Set B passes to the Jones unit for record 3's response.
  logic [3:0]       buf_men;
  logic [3:0]       buf_wen;
  logic [3:0][9:0]  buf_addr;

  always_comb begin
    buf_men  = engine_buf_men;
    buf_wen  = engine_buf_wen;
    buf_addr = engine_buf_addr;
    if (own_out_jones) begin
      buf_men[3:2]  = jones_bufb_men;
      buf_wen[3:2]  = 2'b00;
      buf_addr[3:2] = jones_bufb_addr;
    end
  end

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_buf0 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (buf_men[0]),
    .wen   (buf_wen[0]),
    .addr  (buf_addr[0]),
    .din   (engine_buf_din[0]),
    .bm    ('1),
    .dout  (buf_dout[0])
  );

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_buf1 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (buf_men[1]),
    .wen   (buf_wen[1]),
    .addr  (buf_addr[1]),
    .din   (engine_buf_din[1]),
    .bm    ('1),
    .dout  (buf_dout[1])
  );

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_buf2 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (buf_men[2]),
    .wen   (buf_wen[2]),
    .addr  (buf_addr[2]),
    .din   (engine_buf_din[2]),
    .bm    ('1),
    .dout  (buf_dout[2])
  );

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_buf3 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (buf_men[3]),
    .wen   (buf_wen[3]),
    .addr  (buf_addr[3]),
    .din   (engine_buf_din[3]),
    .bm    ('1),
    .dout  (buf_dout[3])
  );

  // RESPONSES
  logic [5:0]       resp_men;
  logic [5:0]       resp_wen;
  logic [5:0][9:0]  resp_addr;

  always_comb begin
    if (own_out_jones) begin
      resp_men  = jones_resp_men;
      resp_wen  = 6'd0;
      resp_addr = jones_resp_addr;
    end else begin
      resp_men  = engine_resp_men;
      resp_wen  = engine_resp_wen;
      resp_addr = engine_resp_addr;
    end
  end

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_resp0 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (resp_men[0]),
    .wen   (resp_wen[0]),
    .addr  (resp_addr[0]),
    .din   (engine_resp_din[0]),
    .bm    ('1),
    .dout  (resp_dout[0])
  );

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_resp1 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (resp_men[1]),
    .wen   (resp_wen[1]),
    .addr  (resp_addr[1]),
    .din   (engine_resp_din[1]),
    .bm    ('1),
    .dout  (resp_dout[1])
  );

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_resp2 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (resp_men[2]),
    .wen   (resp_wen[2]),
    .addr  (resp_addr[2]),
    .din   (engine_resp_din[2]),
    .bm    ('1),
    .dout  (resp_dout[2])
  );

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_resp3 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (resp_men[3]),
    .wen   (resp_wen[3]),
    .addr  (resp_addr[3]),
    .din   (engine_resp_din[3]),
    .bm    ('1),
    .dout  (resp_dout[3])
  );

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_resp4 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (resp_men[4]),
    .wen   (resp_wen[4]),
    .addr  (resp_addr[4]),
    .din   (engine_resp_din[4]),
    .bm    ('1),
    .dout  (resp_dout[4])
  );

  sram_1024x32 #(
    .BIT_MASK (1'b0)
  ) u_resp5 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .men   (resp_men[5]),
    .wen   (resp_wen[5]),
    .addr  (resp_addr[5]),
    .din   (engine_resp_din[5]),
    .bm    ('1),
    .dout  (resp_dout[5])
  );

  // TABLES
  // The bridge holds both tables while the receiver is idle, the engine and
  // its gate unit otherwise.
  sram_256x32 #(
    .BIT_MASK (1'b0)
  ) u_twiddle (
    .clk   (clk_core),
    .men   (idle ? bridge_tw_men : engine_tw_men),
    .wen   (idle && bridge_tw_wen),
    .addr  (idle ? bridge_tw_addr : engine_tw_addr),
    .din   (bridge_tw_din),
    .bm    ('1),
    .dout  (twiddle_dout),
    .wrote (twiddle_wrote)
  );

  sram_256x16 #(
    .BIT_MASK (1'b0)
  ) u_taper (
    .clk   (clk_core),
    .men   (idle ? bridge_tp_men : engine_tp_men),
    .wen   (idle && bridge_tp_wen),
    .addr  (idle ? bridge_tp_addr : engine_tp_addr),
    .din   (bridge_tp_din),
    .bm    ('1),
    .dout  (taper_dout),
    .wrote (taper_wrote)
  );

endmodule
