// ---------------------------------------------------------------------------
// ae_coef_store.sv : coefficient store and its port arbiter
// ---------------------------------------------------------------------------

module ae_coef_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // update unit, highest priority
  input  logic        upd_req,
  input  logic        upd_we,
  input  logic [7:0]  upd_addr,
  input  logic [23:0] upd_wdata,
  output logic [23:0] upd_rdata,
  output logic        upd_rvalid,
  input  logic        upd_busy,
  input  logic [2:0]  upd_lane,
  input  logic [4:0]  upd_index,

  // h fetch for the reader
  input  logic        hf_req,
  input  logic [2:0]  hf_lane,
  output logic        hf_done,
  output logic [29:0] hf_h,
  input  logic        uncopied,
  input  logic [2:0]  uncopied_lane,

  // register file, lowest priority
  input  logic        apb_req,
  input  logic        apb_we,
  input  logic [7:0]  apb_addr,
  input  logic [23:0] apb_wdata,
  output logic        apb_done,
  output logic [23:0] apb_rdata,
  output logic        apb_err,
  input  logic        apb_cancel
);

  // Waiting cycles before an APB access gives up
  localparam int WaitLimit = 2048;

  logic        hf_active_q;
  logic [2:0]  hf_lane_q;
  logic [1:0]  hf_issued_q;
  logic [1:0]  hf_returned_q;
  logic [29:0] hf_h_q;
  logic        hf_done_q;

  logic        apb_issued_q;
  logic [10:0] wait_q;
  logic        apb_done_q;
  logic        apb_err_q;

  logic        ram_ce_q;
  logic        ram_we_q;
  logic [7:0]  ram_addr_q;
  logic [23:0] ram_wdata_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_rdata;    // bits 31:24 are written 0 and never read
  /* verilator lint_on UNUSEDSIGNAL */

  logic        read1_q;
  logic        read2_q;
  logic        upd1_q;
  logic        upd2_q;
  logic        upd3_q;
  logic        hf1_q;
  logic        hf2_q;
  logic        hf3_q;
  logic        apb1_q;
  logic        apb2_q;
  logic [23:0] rdata_q;

  logic        hf_accept;
  logic        hf_hold;
  logic        hf_want;
  logic        apb_pending;
  logic        apb_hold;
  logic        grant_upd;
  logic        grant_hf;
  logic        grant_apb;
  logic        grant_any;
  logic        grant_write;
  logic        timeout;
  logic [10:0] rounded;
  logic [9:0]  h_rounded;

  // ===========================================================================
  // h fetch bookkeeping
  // ===========================================================================

  // A request is taken from idle only, never in its done cycle, so hf_req
  // may be a pulse or a level held until hf_done
  assign hf_accept = hf_req && !hf_active_q && !hf_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hf_active_q <= 1'b0;
    end else if (hf_accept) begin
      hf_active_q <= 1'b1;
    end else if (hf3_q && (hf_returned_q == 2'd2)) begin
      hf_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hf_accept) begin
      hf_lane_q <= hf_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hf_accept) begin
      hf_issued_q <= 2'd0;
    end else if (grant_hf) begin
      hf_issued_q <= hf_issued_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || hf_accept) begin
      hf_returned_q <= 2'd0;
    end else if (hf3_q) begin
      hf_returned_q <= hf_returned_q + 2'd1;
    end
  end

  // Held off while a burst of that lane still waits for its snapshot, or
  // while the update of that lane has not yet written index 6
  assign hf_hold = (uncopied && (uncopied_lane == hf_lane_q))
                || (upd_busy && (upd_lane == hf_lane_q) && (upd_index <= 5'd6));

  assign hf_want = hf_active_q && (hf_issued_q != 2'd3) && !hf_hold;

  // ===========================================================================
  // APB bookkeeping
  // ===========================================================================

  assign apb_pending = apb_req && !apb_issued_q && !apb_done_q;
  assign apb_hold    = upd_busy && (upd_lane == apb_addr[7:5]);

  always_ff @(posedge clk) begin
    if (rst || apb_cancel || apb2_q) begin
      apb_issued_q <= 1'b0;
    end else if (grant_apb) begin
      apb_issued_q <= 1'b1;
    end
  end

  assign timeout = apb_pending && !grant_apb && !apb_cancel && (wait_q == 11'(WaitLimit - 1));

  logic wait_clk;

  ae_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (rst || apb_req || apb_cancel),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (rst || apb_cancel || !apb_pending || grant_apb) begin
      wait_q <= '0;
    end else begin
      wait_q <= wait_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_done_q <= 1'b0;
    end else begin
      apb_done_q <= (apb2_q && !apb_cancel) || timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_err_q <= 1'b0;
    end else begin
      apb_err_q <= timeout;
    end
  end

  // ===========================================================================
  // Arbiter and macro inputs
  // ===========================================================================

  assign grant_upd   = upd_req;
  assign grant_hf    = !upd_req && hf_want;
  assign grant_apb   = !upd_req && !hf_want && apb_pending && !apb_hold && !apb_cancel;
  assign grant_any   = grant_upd || grant_hf || grant_apb;
  assign grant_write = (grant_upd && upd_we) || (grant_apb && apb_we);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= grant_any;
      ram_we_q <= grant_write;
    end
  end

  logic addr_clk;

  ae_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (grant_upd) begin
      ram_addr_q <= upd_addr;
    end else if (grant_hf) begin
      ram_addr_q <= {hf_lane_q, 3'b001, hf_issued_q};
    end else begin
      ram_addr_q <= apb_addr;
    end
  end

  logic wdata_clk;

  ae_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (grant_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (grant_upd) begin
      ram_wdata_q <= upd_wdata;
    end else begin
      ram_wdata_q <= apb_wdata;
    end
  end

  ae_sram_narrow u_ram (
    .clk   (clk),
    .ce    (ram_ce_q),
    .we    (ram_we_q),
    .addr  (ram_addr_q),
    .wdata ({8'h00, ram_wdata_q}),
    .rdata (ram_rdata)
  );

  // ===========================================================================
  // Return pipeline
  // ===========================================================================

  // stage 1 with the macro inputs, stage 2 with the macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      read1_q <= 1'b0;
      read2_q <= 1'b0;
      upd1_q  <= 1'b0;
      upd2_q  <= 1'b0;
      upd3_q  <= 1'b0;
      hf1_q   <= 1'b0;
      hf2_q   <= 1'b0;
      hf3_q   <= 1'b0;
      apb1_q  <= 1'b0;
      apb2_q  <= 1'b0;
    end else begin
      read1_q <= grant_any && !grant_write;
      read2_q <= read1_q;
      upd1_q  <= grant_upd && !upd_we;
      upd2_q  <= upd1_q;
      upd3_q  <= upd2_q;
      hf1_q   <= grant_hf;
      hf2_q   <= hf1_q;
      hf3_q   <= hf2_q;
      apb1_q  <= grant_apb;
      apb2_q  <= apb1_q && !apb_cancel;
    end
  end

  logic rdata_clk;

  ae_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read2_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= ram_rdata[23:0];
  end

  // ===========================================================================
  // h values
  // ===========================================================================

  // Round half up, and only the largest value can overflow
  assign rounded   = {rdata_q[23], rdata_q[23:14]} + 11'(rdata_q[13]);
  assign h_rounded = (rounded == 11'h200) ? 10'h1FF : rounded[9:0];

  logic h_clk;

  ae_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (hf3_q),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  // Indices 4, 5, 6 return in order and shift down to h0, h1, h2
  always_ff @(posedge h_clk) begin
    hf_h_q <= {h_rounded, hf_h_q[29:10]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hf_done_q <= 1'b0;
    end else begin
      hf_done_q <= hf3_q && (hf_returned_q == 2'd2);
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign upd_rdata  = rdata_q;
  assign upd_rvalid = upd3_q;
  assign hf_done    = hf_done_q;
  assign hf_h       = hf_h_q;
  assign apb_done   = apb_done_q;
  assign apb_rdata  = rdata_q;
  assign apb_err    = apb_err_q;

endmodule
