// ---------------------------------------------------------------------------
// ae_regs.sv : core-domain register file
// ---------------------------------------------------------------------------

module ae_regs #(
  parameter int LAGS = 31
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // access from the bridge
  input  logic            bus_req,
  input  logic            bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]     bus_addr,     // bits 1:0 ignored, accesses are word aligned
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     bus_wdata,
  input  logic [3:0]      bus_strb,
  output logic            bus_done,
  output logic [31:0]     bus_rdata,
  output logic            bus_err,
  input  logic            bus_abort,

  // coefficient store
  output logic            apb_req,
  output logic            apb_we,
  output logic [7:0]      apb_addr,
  output logic [23:0]     apb_wdata,
  input  logic            apb_done,
  input  logic [23:0]     apb_rdata,
  input  logic            apb_err,
  output logic            apb_cancel,

  // configuration
  output logic            cfg_enable,
  output logic [4:0]      cfg_step_cursor,
  output logic [4:0]      cfg_step_ffe,
  output logic [4:0]      cfg_step_phase,
  output logic [7:0]      cfg_schedule,
  output logic [10:0]     cfg_req_lead,
  output logic [15:0]     cfg_timeout,
  output logic [8*32-1:0] cfg_lag_mask,

  // events and status
  input  logic            ev_drop_word,
  input  logic            ev_drop_burst,
  input  logic            ev_req_timeout,
  input  logic            ev_burst_done,
  input  logic            st_req_pending,
  input  logic            st_burst_open,
  input  logic [2:0]      st_req_lane,
  input  logic            st_reader_busy,
  input  logic            upd_busy,
  input  logic [8*32-1:0] metric_flat
);

  // ===========================================================================
  // Address map
  // ===========================================================================

  localparam logic [9:0] CTRL         = 10'h000;
  localparam logic [9:0] STATUS       = 10'h001;
  localparam logic [9:0] STEP         = 10'h002;
  localparam logic [9:0] SCHEDULE     = 10'h003;
  localparam logic [9:0] REQ_LEAD     = 10'h004;
  localparam logic [9:0] TIMEOUT      = 10'h005;
  localparam logic [9:0] DROP_WORDS   = 10'h006;
  localparam logic [9:0] DROP_BURSTS  = 10'h007;
  localparam logic [9:0] REQ_TIMEOUTS = 10'h008;
  localparam logic [9:0] BURSTS_DONE  = 10'h009;
  localparam logic [9:0] COEF_ADDR    = 10'h00A;
  localparam logic [9:0] COEF_DATA    = 10'h00B;

  // LAG_MASK at word 0x10 + l, METRIC at word 0x20 + l
  localparam logic [6:0] LAG_MASK_BASE = 7'h02;
  localparam logic [6:0] METRIC_BASE   = 7'h04;

  // implemented lag mask bits: LAGS columns and the phase
  localparam int MASK_BITS = LAGS + 1;

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic [9:0]  word;
  logic        is_lag_mask;
  logic        is_metric;
  logic        mapped;
  logic        write;
  logic        coef_access;

  assign word        = bus_addr[11:2];
  assign is_lag_mask = (word[9:3] == LAG_MASK_BASE);
  assign is_metric   = (word[9:3] == METRIC_BASE);
  assign mapped      = (word <= COEF_DATA) || is_lag_mask || is_metric;
  assign write       = bus_req && bus_write && mapped;
  assign coef_access = bus_req && mapped && (word == COEF_DATA);

  // ===========================================================================
  // Read/write registers
  // ===========================================================================

  logic        enable_q;
  logic [14:0] step_q;
  logic [7:0]  schedule_q;
  logic [10:0] req_lead_q;
  logic [15:0] timeout_q;
  logic [7:0]  coef_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else if (write && (word == CTRL) && bus_strb[0]) begin
      enable_q <= bus_wdata[0];
    end
  end

  // STEP fields sit in separate bytes, so each byte enables its own field
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q[4:0] <= 5'd10;
    end else if (write && (word == STEP) && bus_strb[0]) begin
      step_q[4:0] <= bus_wdata[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q[9:5] <= 5'd10;
    end else if (write && (word == STEP) && bus_strb[1]) begin
      step_q[9:5] <= bus_wdata[12:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q[14:10] <= 5'd10;
    end else if (write && (word == STEP) && bus_strb[2]) begin
      step_q[14:10] <= bus_wdata[20:16];
    end
  end

  logic schedule_clk;

  ae_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (rst || (write && (word == SCHEDULE) && bus_strb[0])),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      schedule_q <= 8'hFF;
    end else begin
      schedule_q <= bus_wdata[7:0];
    end
  end

  logic req_lead_clk;

  ae_clock_gate u_req_lead_gate (
    .clk         (clk),
    .enable      (rst || (write && (word == REQ_LEAD))),
    .test_enable (scan_en),
    .gated_clk   (req_lead_clk)
  );

  always_ff @(posedge req_lead_clk) begin
    if (rst) begin
      req_lead_q <= 11'd64;
    end else begin
      req_lead_q[7:0]  <= bus_strb[0] ? bus_wdata[7:0] : req_lead_q[7:0];
      req_lead_q[10:8] <= bus_strb[1] ? bus_wdata[10:8] : req_lead_q[10:8];
    end
  end

  logic timeout_clk;

  ae_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (rst || (write && (word == TIMEOUT))),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (rst) begin
      timeout_q <= 16'd2048;
    end else begin
      timeout_q[7:0]  <= bus_strb[0] ? bus_wdata[7:0] : timeout_q[7:0];
      timeout_q[15:8] <= bus_strb[1] ? bus_wdata[15:8] : timeout_q[15:8];
    end
  end

  logic coef_addr_clk;

  ae_clock_gate u_coef_addr_gate (
    .clk         (clk),
    .enable      (rst || (write && (word == COEF_ADDR) && bus_strb[0])),
    .test_enable (scan_en),
    .gated_clk   (coef_addr_clk)
  );

  always_ff @(posedge coef_addr_clk) begin
    if (rst) begin
      coef_addr_q <= 8'd0;
    end else begin
      coef_addr_q <= bus_wdata[7:0];
    end
  end

  // ===========================================================================
  // Lag masks
  // ===========================================================================

  // phase bit to bit 31, unimplemented bits 0
  function automatic logic [31:0] mask_word(input logic [MASK_BITS-1:0] mask);
    mask_word           = '0;
    mask_word[LAGS-1:0] = mask[LAGS-1:0];
    mask_word[31]       = mask[LAGS];
  endfunction

  for (genvar l = 0; l < 8; l++) begin : g_mask

    logic [MASK_BITS-1:0] mask_q;
    logic [MASK_BITS-1:0] mask_next;
    logic                 mask_clk;

    ae_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (rst || (write && is_lag_mask && (word[2:0] == 3'(l)))),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    // byte strobes over the implemented bits
    always_comb begin
      for (int b = 0; b < LAGS; b++) begin
        mask_next[b] = bus_strb[b / 8] ? bus_wdata[b] : mask_q[b];
      end
      mask_next[LAGS] = bus_strb[3] ? bus_wdata[31] : mask_q[LAGS];
    end

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        mask_q <= '1;
      end else begin
        mask_q <= mask_next;
      end
    end

    assign cfg_lag_mask[32*l +: 32] = mask_word(mask_q);

  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [15:0] drop_words_q;
  logic [15:0] drop_bursts_q;
  logic [15:0] req_timeouts_q;
  logic [31:0] bursts_done_q;

  logic        clear_drop_words;
  logic        clear_drop_bursts;
  logic        clear_req_timeouts;
  logic        clear_bursts_done;

  // A clearing write wins over an event in the same cycle
  assign clear_drop_words   = rst || (write && (word == DROP_WORDS));
  assign clear_drop_bursts  = rst || (write && (word == DROP_BURSTS));
  assign clear_req_timeouts = rst || (write && (word == REQ_TIMEOUTS));
  assign clear_bursts_done  = rst || (write && (word == BURSTS_DONE));

  logic drop_words_clk;
  logic drop_bursts_clk;
  logic req_timeouts_clk;
  logic bursts_done_clk;

  ae_clock_gate u_drop_words_gate (
    .clk         (clk),
    .enable      (clear_drop_words || (ev_drop_word && (drop_words_q != 16'hFFFF))),
    .test_enable (scan_en),
    .gated_clk   (drop_words_clk)
  );

  always_ff @(posedge drop_words_clk) begin
    if (clear_drop_words) begin
      drop_words_q <= '0;
    end else begin
      drop_words_q <= drop_words_q + 1'b1;
    end
  end

  ae_clock_gate u_drop_bursts_gate (
    .clk         (clk),
    .enable      (clear_drop_bursts || (ev_drop_burst && (drop_bursts_q != 16'hFFFF))),
    .test_enable (scan_en),
    .gated_clk   (drop_bursts_clk)
  );

  always_ff @(posedge drop_bursts_clk) begin
    if (clear_drop_bursts) begin
      drop_bursts_q <= '0;
    end else begin
      drop_bursts_q <= drop_bursts_q + 1'b1;
    end
  end

  ae_clock_gate u_req_timeouts_gate (
    .clk         (clk),
    .enable      (clear_req_timeouts || (ev_req_timeout && (req_timeouts_q != 16'hFFFF))),
    .test_enable (scan_en),
    .gated_clk   (req_timeouts_clk)
  );

  always_ff @(posedge req_timeouts_clk) begin
    if (clear_req_timeouts) begin
      req_timeouts_q <= '0;
    end else begin
      req_timeouts_q <= req_timeouts_q + 1'b1;
    end
  end

  ae_clock_gate u_bursts_done_gate (
    .clk         (clk),
    .enable      (clear_bursts_done || ev_burst_done),
    .test_enable (scan_en),
    .gated_clk   (bursts_done_clk)
  );

  always_ff @(posedge bursts_done_clk) begin
    if (clear_bursts_done) begin
      bursts_done_q <= '0;
    end else begin
      bursts_done_q <= bursts_done_q + 1'b1;
    end
  end

  // ===========================================================================
  // Coefficient store access
  // ===========================================================================

  logic apb_req_q;
  logic apb_we_q;
  logic apb_cancel_q;

  always_ff @(posedge clk) begin
    if (rst || bus_abort || apb_done) begin
      apb_req_q <= 1'b0;
    end else if (coef_access) begin
      apb_req_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_cancel_q <= 1'b0;
    end else begin
      apb_cancel_q <= bus_abort && apb_req_q;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_access) begin
      apb_we_q <= bus_write;
    end
  end

  logic        store_clk;
  logic [7:0]  apb_addr_q;
  logic [23:0] apb_wdata_q;

  ae_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (coef_access),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    apb_addr_q  <= coef_addr_q;
    apb_wdata_q <= bus_wdata[23:0];
  end

  // ===========================================================================
  // Read data and completion
  // ===========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_lag_mask) begin
      read_value = cfg_lag_mask[32*word[2:0] +: 32];
    end else if (is_metric) begin
      read_value = metric_flat[32*word[2:0] +: 32];
    end else begin
      case (word)
        CTRL:         read_value = {31'd0, enable_q};
        STATUS:       read_value = {25'd0, st_req_lane, upd_busy, st_reader_busy, st_burst_open, st_req_pending};
        STEP:         read_value = {11'd0, step_q[14:10], 3'd0, step_q[9:5], 3'd0, step_q[4:0]};
        SCHEDULE:     read_value = {24'd0, schedule_q};
        REQ_LEAD:     read_value = {21'd0, req_lead_q};
        TIMEOUT:      read_value = {16'd0, timeout_q};
        DROP_WORDS:   read_value = {16'd0, drop_words_q};
        DROP_BURSTS:  read_value = {16'd0, drop_bursts_q};
        REQ_TIMEOUTS: read_value = {16'd0, req_timeouts_q};
        BURSTS_DONE:  read_value = bursts_done_q;
        COEF_ADDR:    read_value = {24'd0, coef_addr_q};
        default:      read_value = '0;
      endcase
    end
  end

  logic        done_q;
  logic        err_q;
  logic [31:0] rdata_q;
  logic        finish_register;
  logic        finish_store;

  // Register accesses finish in one cycle, store accesses on apb_done
  assign finish_register = bus_req && !coef_access && !bus_abort;
  assign finish_store    = apb_req_q && apb_done && !bus_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= finish_register || finish_store;
    end
  end

  logic rdata_clk;

  ae_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rst || finish_register || finish_store),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // Writes, unmapped addresses and failed store accesses read 0
  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      rdata_q <= '0;
      err_q   <= 1'b0;
    end else if (finish_store) begin
      rdata_q <= (apb_we_q || apb_err) ? 32'd0 : {{8{apb_rdata[23]}}, apb_rdata};
      err_q   <= apb_err;
    end else begin
      rdata_q <= (bus_write || !mapped) ? 32'd0 : read_value;
      err_q   <= !mapped;
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign bus_done        = done_q;
  assign bus_rdata       = rdata_q;
  assign bus_err         = err_q;

  assign apb_req         = apb_req_q;
  assign apb_we          = apb_we_q;
  assign apb_addr        = apb_addr_q;
  assign apb_wdata       = apb_wdata_q;
  assign apb_cancel      = apb_cancel_q;

  assign cfg_enable      = enable_q;
  assign cfg_step_cursor = step_q[4:0];
  assign cfg_step_ffe    = step_q[9:5];
  assign cfg_step_phase  = step_q[14:10];
  assign cfg_schedule    = schedule_q;
  assign cfg_req_lead    = req_lead_q;
  assign cfg_timeout     = timeout_q;

endmodule
