// ---------------------------------------------------------------------------
// genk_ae.sv : Genk-AE top level, instances and wiring
// ---------------------------------------------------------------------------

module genk_ae #(
  parameter int LAGS = 31
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         cap_valid,
  input  logic         cap_first,
  input  logic [2:0]   cap_lane,
  input  logic [159:0] cap_data,
  output logic         cap_req,
  output logic [2:0]   cap_req_lane,

  output logic         tap_valid,
  output logic [7:0]   tap_addr,
  output logic [9:0]   tap_value,
  input  logic         tap_ready,

  input  logic [3:0]   pt_in_valid,
  input  logic [383:0] pt_in_data,
  output logic [3:0]   pt_out_valid,
  output logic [383:0] pt_out_data,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int WIN = LAGS + 7;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst;
  logic apb_rst;

  ae_reset_sync #(.STRETCH(16)) u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_rst)
  );

  ae_reset_sync #(.STRETCH(0)) u_apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset_out  (apb_rst)
  );

  // ===========================================================================
  // Configuration and status
  // ===========================================================================

  logic                cfg_enable;
  logic [4:0]          cfg_step_cursor;
  logic [4:0]          cfg_step_ffe;
  logic [4:0]          cfg_step_phase;
  logic [7:0]          cfg_schedule;
  logic [10:0]         cfg_req_lead;
  logic [15:0]         cfg_timeout;
  logic [8*32-1:0]     cfg_lag_mask;

  logic                ev_drop_word;
  logic                ev_drop_burst;
  logic                ev_req_timeout;
  logic                ev_burst_done;
  logic                st_req_pending;
  logic                st_burst_open;
  logic [2:0]          st_req_lane;
  logic                st_reader_busy;

  logic                bus_req;
  logic                bus_write;
  logic [11:0]         bus_addr;
  logic [31:0]         bus_wdata;
  logic [3:0]          bus_strb;
  logic                bus_done;
  logic [31:0]         bus_rdata;
  logic                bus_err;
  logic                bus_abort;

  logic                apb_req;
  logic                apb_we;
  logic [7:0]          apb_addr;
  logic [23:0]         apb_wdata;
  logic                apb_done;
  logic [23:0]         apb_rdata;
  logic                apb_err;
  logic                apb_cancel;

  // ===========================================================================
  // Capture and banks
  // ===========================================================================

  logic [1:0]          half_ready;
  logic [19:0]         half_words;
  logic [5:0]          half_lane;
  logic [1:0]          abort_half;
  logic [1:0]          half_release;
  logic [10:0]         rd_beats_left;
  logic                rd_idle;

  logic                wr_en;
  logic                wr_half;
  logic [8:0]          wr_word;
  logic [127:0]        wr_samples;
  logic [31:0]         wr_decisions;

  logic [3:0]          bank_ce;
  logic [3:0]          bank_we;
  logic [4*8-1:0]      bank_addr;
  logic [4*128-1:0]    bank_wsamples;
  logic [4*32-1:0]     bank_wdecisions;
  logic [4*128-1:0]    bank_rsamples;
  logic [4*32-1:0]     bank_rdecisions;

  ae_capture u_capture (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .cap_valid      (cap_valid),
    .cap_first      (cap_first),
    .cap_lane       (cap_lane),
    .cap_data       (cap_data),
    .cap_req        (cap_req),
    .cap_req_lane   (cap_req_lane),
    .cfg_enable     (cfg_enable),
    .cfg_schedule   (cfg_schedule),
    .cfg_req_lead   (cfg_req_lead),
    .cfg_timeout    (cfg_timeout),
    .rd_beats_left  (rd_beats_left),
    .rd_idle        (rd_idle),
    .half_ready     (half_ready),
    .half_words     (half_words),
    .half_lane      (half_lane),
    .abort_half     (abort_half),
    .half_release   (half_release),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_word        (wr_word),
    .wr_samples     (wr_samples),
    .wr_decisions   (wr_decisions),
    .ev_drop_word   (ev_drop_word),
    .ev_drop_burst  (ev_drop_burst),
    .ev_req_timeout (ev_req_timeout),
    .st_req_pending (st_req_pending),
    .st_burst_open  (st_burst_open),
    .st_req_lane    (st_req_lane)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ae_sram_wide u_sample_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[8*b +: 8]),
      .wdata (bank_wsamples[128*b +: 128]),
      .rdata (bank_rsamples[128*b +: 128])
    );

    ae_sram_narrow u_decision_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[8*b +: 8]),
      .wdata (bank_wdecisions[32*b +: 32]),
      .rdata (bank_rdecisions[32*b +: 32])
    );
  end

  // ===========================================================================
  // Reader and error generator
  // ===========================================================================

  logic                win_valid;
  logic                win_first;
  logic                win_last;
  logic                win_abort;
  logic [2:0]          win_lane;
  logic [29:0]         win_h;
  logic [3*WIN-1:0]    win_dec;
  logic [8*10-1:0]     win_z;

  logic                hf_req;
  logic [2:0]          hf_lane;
  logic                hf_done;
  logic [29:0]         hf_h;
  logic                uncopied;
  logic [2:0]          uncopied_lane;
  logic                snap_free;
  logic                tim_free;
  logic                cols_loaded;

  ae_reader #(.LAGS(LAGS)) u_reader (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .half_ready      (half_ready),
    .half_words      (half_words),
    .half_lane       (half_lane),
    .abort_half      (abort_half),
    .half_release    (half_release),
    .rd_beats_left   (rd_beats_left),
    .rd_idle         (rd_idle),
    .wr_en           (wr_en),
    .wr_half         (wr_half),
    .wr_word         (wr_word),
    .wr_samples      (wr_samples),
    .wr_decisions    (wr_decisions),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wsamples   (bank_wsamples),
    .bank_wdecisions (bank_wdecisions),
    .bank_rsamples   (bank_rsamples),
    .bank_rdecisions (bank_rdecisions),
    .hf_req          (hf_req),
    .hf_lane         (hf_lane),
    .hf_done         (hf_done),
    .hf_h            (hf_h),
    .snap_free       (snap_free),
    .cols_loaded     (cols_loaded),
    .uncopied        (uncopied),
    .uncopied_lane   (uncopied_lane),
    .st_reader_busy  (st_reader_busy),
    .win_valid       (win_valid),
    .win_first       (win_first),
    .win_last        (win_last),
    .win_abort       (win_abort),
    .win_lane        (win_lane),
    .win_h           (win_h),
    .win_dec         (win_dec),
    .win_z           (win_z)
  );

  logic                err_valid;
  logic                err_first;
  logic                err_last;
  logic                err_abort;
  logic [2:0]          err_lane;
  logic [8*9-1:0]      err_e;
  logic [8*11-1:0]     err_e3;
  logic [3*WIN-1:0]    err_dec;
  logic [8*9-1:0]      err_zd;

  ae_errgen #(.LAGS(LAGS)) u_errgen (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .win_valid (win_valid),
    .win_first (win_first),
    .win_last  (win_last),
    .win_abort (win_abort),
    .win_lane  (win_lane),
    .win_h     (win_h),
    .win_dec   (win_dec),
    .win_z     (win_z),
    .err_valid (err_valid),
    .err_first (err_first),
    .err_last  (err_last),
    .err_abort (err_abort),
    .err_lane  (err_lane),
    .err_e     (err_e),
    .err_e3    (err_e3),
    .err_dec   (err_dec),
    .err_zd    (err_zd)
  );

  // ===========================================================================
  // Correlators and metric
  // ===========================================================================

  logic [2:0]          cols_lane;
  logic [LAGS*24-1:0]  col_snap;
  logic                tim_loaded;
  logic [31:0]         tim_snap;
  logic [8*32-1:0]     metric_flat;

  ae_corr_array #(.LAGS(LAGS)) u_corr (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .err_valid   (err_valid),
    .err_first   (err_first),
    .err_last    (err_last),
    .err_abort   (err_abort),
    .err_lane    (err_lane),
    .err_e       (err_e),
    .err_e3      (err_e3),
    .err_dec     (err_dec),
    .snap_free   (snap_free),
    .cols_loaded (cols_loaded),
    .cols_lane   (cols_lane),
    .col_snap    (col_snap)
  );

  ae_timing_corr u_timing (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .err_valid  (err_valid),
    .err_first  (err_first),
    .err_last   (err_last),
    .err_abort  (err_abort),
    .err_e      (err_e),
    .err_zd     (err_zd),
    .tim_free   (tim_free),
    .tim_loaded (tim_loaded),
    .tim_snap   (tim_snap)
  );

  ae_metric u_metric (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .err_valid   (err_valid),
    .err_first   (err_first),
    .err_last    (err_last),
    .err_abort   (err_abort),
    .err_lane    (err_lane),
    .err_e       (err_e),
    .metric_flat (metric_flat)
  );

  // ===========================================================================
  // Update, coefficient store and tap port
  // ===========================================================================

  logic                upd_busy;
  logic [2:0]          upd_lane;
  logic [4:0]          upd_index;
  logic                upd_req;
  logic                upd_we;
  logic [7:0]          upd_addr;
  logic [23:0]         upd_wdata;
  logic [23:0]         upd_rdata;
  logic                upd_rvalid;
  logic                tp_push;
  logic [7:0]          tp_addr;
  logic [9:0]          tp_value;
  logic                tp_full;

  ae_update #(.LAGS(LAGS)) u_update (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cols_loaded     (cols_loaded),
    .cols_lane       (cols_lane),
    .col_snap        (col_snap),
    .tim_loaded      (tim_loaded),
    .tim_snap        (tim_snap),
    .cfg_step_cursor (cfg_step_cursor),
    .cfg_step_ffe    (cfg_step_ffe),
    .cfg_step_phase  (cfg_step_phase),
    .cfg_lag_mask    (cfg_lag_mask),
    .snap_free       (snap_free),
    .tim_free        (tim_free),
    .upd_busy        (upd_busy),
    .upd_lane        (upd_lane),
    .upd_index       (upd_index),
    .upd_req         (upd_req),
    .upd_we          (upd_we),
    .upd_addr        (upd_addr),
    .upd_wdata       (upd_wdata),
    .upd_rdata       (upd_rdata),
    .upd_rvalid      (upd_rvalid),
    .tp_push         (tp_push),
    .tp_addr         (tp_addr),
    .tp_value        (tp_value),
    .tp_full         (tp_full),
    .ev_burst_done   (ev_burst_done)
  );

  ae_coef_store u_coef_store (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .upd_req       (upd_req),
    .upd_we        (upd_we),
    .upd_addr      (upd_addr),
    .upd_wdata     (upd_wdata),
    .upd_rdata     (upd_rdata),
    .upd_rvalid    (upd_rvalid),
    .upd_busy      (upd_busy),
    .upd_lane      (upd_lane),
    .upd_index     (upd_index),
    .hf_req        (hf_req),
    .hf_lane       (hf_lane),
    .hf_done       (hf_done),
    .hf_h          (hf_h),
    .uncopied      (uncopied),
    .uncopied_lane (uncopied_lane),
    .apb_req       (apb_req),
    .apb_we        (apb_we),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_done      (apb_done),
    .apb_rdata     (apb_rdata),
    .apb_err       (apb_err),
    .apb_cancel    (apb_cancel)
  );

  ae_tap_port u_tap_port (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .tp_push   (tp_push),
    .tp_addr   (tp_addr),
    .tp_value  (tp_value),
    .tp_full   (tp_full),
    .tap_valid (tap_valid),
    .tap_addr  (tap_addr),
    .tap_value (tap_value),
    .tap_ready (tap_ready)
  );

  // ===========================================================================
  // Registers and APB
  // ===========================================================================

  ae_regs #(.LAGS(LAGS)) u_regs (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_strb        (bus_strb),
    .bus_done        (bus_done),
    .bus_rdata       (bus_rdata),
    .bus_err         (bus_err),
    .bus_abort       (bus_abort),
    .apb_req         (apb_req),
    .apb_we          (apb_we),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_done        (apb_done),
    .apb_rdata       (apb_rdata),
    .apb_err         (apb_err),
    .apb_cancel      (apb_cancel),
    .cfg_enable      (cfg_enable),
    .cfg_step_cursor (cfg_step_cursor),
    .cfg_step_ffe    (cfg_step_ffe),
    .cfg_step_phase  (cfg_step_phase),
    .cfg_schedule    (cfg_schedule),
    .cfg_req_lead    (cfg_req_lead),
    .cfg_timeout     (cfg_timeout),
    .cfg_lag_mask    (cfg_lag_mask),
    .ev_drop_word    (ev_drop_word),
    .ev_drop_burst   (ev_drop_burst),
    .ev_req_timeout  (ev_req_timeout),
    .ev_burst_done   (ev_burst_done),
    .st_req_pending  (st_req_pending),
    .st_burst_open   (st_burst_open),
    .st_req_lane     (st_req_lane),
    .st_reader_busy  (st_reader_busy),
    .upd_busy        (upd_busy),
    .metric_flat     (metric_flat)
  );

  ae_apb_bridge u_apb_bridge (
    .pclk      (pclk),
    .apb_rst   (apb_rst),
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_strb  (bus_strb),
    .bus_done  (bus_done),
    .bus_rdata (bus_rdata),
    .bus_err   (bus_err),
    .bus_abort (bus_abort)
  );

  // ===========================================================================
  // Pass-through
  // ===========================================================================

  ae_passthru u_passthru (
    .clk          (clk),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

endmodule
