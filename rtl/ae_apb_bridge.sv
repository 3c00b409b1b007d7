// ---------------------------------------------------------------------------
// ae_apb_bridge.sv : APB4 slave and handshake into the core
// ---------------------------------------------------------------------------

module ae_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  // APB4 slave, pclk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,      // bits 1:0 ignored, accesses are word aligned
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pprot,      // ignored, every access is accepted
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // register file, clk
  output logic        bus_req,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic [3:0]  bus_strb,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,
  output logic        bus_abort
);

  // Held by the APB side from setup until the access completes
  logic [9:0]  hold_addr_q;
  logic        hold_write_q;
  logic [31:0] hold_wdata_q;
  logic [3:0]  hold_strb_q;
  logic        req_q;

  // Held by the core side from bus_done until the next access
  logic [31:0] ack_rdata_q;
  logic        ack_err_q;
  logic        ack_q;

  // ===========================================================================
  // Crossings
  // ===========================================================================

  logic ack_seen;
  logic core_rst_seen;
  logic req_seen;
  logic apb_rst_seen;

  ae_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  ae_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_rst_seen)
  );

  ae_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_seen)
  );

  ae_sync #(.WIDTH(1)) u_apb_rst_sync (
    .clk (clk),
    .d   (apb_rst),
    .q   (apb_rst_seen)
  );

  // ===========================================================================
  // APB side
  // ===========================================================================

  typedef enum logic [1:0] {
    A_IDLE,
    A_PEND,
    A_WAIT
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        setup;
  logic        fail;
  logic        answer;
  logic        complete;

  // An access phase met in idle without pready is a transfer whose setup
  // fell into the last cycle of an APB reset, so it starts here
  assign setup = (apb_state_q == A_IDLE) && psel && !(penable && pready_q);

  // A core in reset fails the access at once, or while it waits for ack
  assign fail   = (setup || (apb_state_q != A_IDLE)) && core_rst_seen;
  assign answer = (apb_state_q == A_WAIT) && ack_seen && !core_rst_seen;

  assign complete = fail || answer;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_state_q <= A_IDLE;
    end else begin
      case (apb_state_q)
        A_IDLE: begin
          if (setup && !core_rst_seen) begin
            apb_state_q <= ack_seen ? A_PEND : A_WAIT;
          end
        end
        A_PEND: begin
          if (core_rst_seen) begin
            apb_state_q <= A_IDLE;
          end else if (!ack_seen) begin
            apb_state_q <= A_WAIT;
          end
        end
        A_WAIT: begin
          if (complete) begin
            apb_state_q <= A_IDLE;
          end
        end
        default: begin
          apb_state_q <= A_IDLE;
        end
      endcase
    end
  end

  // Raised only after the previous ack has dropped
  always_ff @(posedge pclk) begin
    if (apb_rst || complete) begin
      req_q <= 1'b0;
    end else if (setup && !ack_seen) begin
      req_q <= 1'b1;
    end else if ((apb_state_q == A_PEND) && !ack_seen) begin
      req_q <= 1'b1;
    end
  end

  logic hold_clk;

  ae_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr_q  <= paddr[11:2];
    hold_write_q <= pwrite;
    hold_wdata_q <= pwdata;
    hold_strb_q  <= pstrb;
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      pready_q <= 1'b0;
    end else begin
      pready_q <= complete;
    end
  end

  logic answer_clk;

  ae_clock_gate u_answer_gate (
    .clk         (pclk),
    .enable      (apb_rst || complete),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  // The core hold registers are sampled only once the synchronized ack is high
  always_ff @(posedge answer_clk) begin
    if (apb_rst) begin
      prdata_q  <= '0;
      pslverr_q <= 1'b0;
    end else if (fail) begin
      prdata_q  <= '0;
      pslverr_q <= 1'b1;
    end else begin
      prdata_q  <= ack_rdata_q;
      pslverr_q <= ack_err_q;
    end
  end

  assign prdata  = prdata_q;
  assign pready  = pready_q;
  assign pslverr = pslverr_q;

  // ===========================================================================
  // Core side
  // ===========================================================================

  typedef enum logic [1:0] {
    C_LOW,
    C_IDLE,
    C_BUSY,
    C_ACK
  } core_state_t;

  core_state_t core_state_q;
  logic        bus_req_q;
  logic        bus_abort_q;
  logic        take;
  logic        finish;
  logic        abort;

  // A request counts only once req has been seen low since the last reset
  // of either side, so a stale req never starts an access
  assign take   = (core_state_q == C_IDLE) && req_seen && !apb_rst_seen;
  assign finish = (core_state_q == C_BUSY) && bus_done && !apb_rst_seen;
  assign abort  = (core_state_q == C_BUSY) && apb_rst_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_state_q <= C_LOW;
    end else if (apb_rst_seen) begin
      core_state_q <= C_LOW;
    end else begin
      case (core_state_q)
        C_LOW: begin
          if (!req_seen) begin
            core_state_q <= C_IDLE;
          end
        end
        C_IDLE: begin
          if (take) begin
            core_state_q <= C_BUSY;
          end
        end
        C_BUSY: begin
          if (finish) begin
            core_state_q <= C_ACK;
          end
        end
        C_ACK: begin
          if (!req_seen) begin
            core_state_q <= C_IDLE;
          end
        end
        default: begin
          core_state_q <= C_LOW;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || apb_rst_seen) begin
      ack_q <= 1'b0;
    end else if (finish) begin
      ack_q <= 1'b1;
    end else if ((core_state_q == C_ACK) && !req_seen) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      bus_req_q   <= 1'b0;
      bus_abort_q <= 1'b0;
    end else begin
      bus_req_q   <= take;
      bus_abort_q <= abort;
    end
  end

  logic        take_clk;
  logic [9:0]  bus_addr_q;
  logic        bus_write_q;
  logic [31:0] bus_wdata_q;
  logic [3:0]  bus_strb_q;

  ae_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  // The APB hold registers are sampled only once the synchronized req is high
  always_ff @(posedge take_clk) begin
    bus_addr_q  <= hold_addr_q;
    bus_write_q <= hold_write_q;
    bus_wdata_q <= hold_wdata_q;
    bus_strb_q  <= hold_strb_q;
  end

  logic finish_clk;

  ae_clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  // No reset, so a core reset never changes data that the APB side may be
  // sampling on a late ack
  always_ff @(posedge finish_clk) begin
    ack_rdata_q <= bus_rdata;
    ack_err_q   <= bus_err;
  end

  assign bus_req   = bus_req_q;
  assign bus_write = bus_write_q;
  assign bus_addr  = {bus_addr_q, 2'b00};
  assign bus_wdata = bus_wdata_q;
  assign bus_strb  = bus_strb_q;
  assign bus_abort = bus_abort_q;

endmodule
