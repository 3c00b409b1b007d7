// ---------------------------------------------------------------------------
// ae_update.sv : state read-modify-write and tap requests
// ---------------------------------------------------------------------------

module ae_update #(
  parameter int LAGS = 31
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // snapshot slots
  input  logic               cols_loaded,
  input  logic [2:0]         cols_lane,
  input  logic [LAGS*24-1:0] col_snap,
  input  logic               tim_loaded,
  input  logic [31:0]        tim_snap,
  output logic               snap_free,
  output logic               tim_free,

  // configuration
  input  logic [4:0]         cfg_step_cursor,
  input  logic [4:0]         cfg_step_ffe,
  input  logic [4:0]         cfg_step_phase,
  input  logic [8*32-1:0]    cfg_lag_mask,

  // progress for the store hold-off rules
  output logic               upd_busy,
  output logic [2:0]         upd_lane,
  output logic [4:0]         upd_index,

  // coefficient store port
  output logic               upd_req,
  output logic               upd_we,
  output logic [7:0]         upd_addr,
  output logic [23:0]        upd_wdata,
  input  logic [23:0]        upd_rdata,
  input  logic               upd_rvalid,

  // tap port
  output logic               tp_push,
  output logic [7:0]         tp_addr,
  output logic [9:0]         tp_value,
  input  logic               tp_full,

  output logic               ev_burst_done
);

  // Index LAGS of the work list stands for the phase state at store index 31
  localparam int TODO = LAGS + 1;

  typedef enum logic [2:0] {
    IDLE,
    PICK,
    SELECT,
    SHIFT,
    WAIT,
    SATURATE,
    DRAIN
  } state_t;

  state_t            state_q;
  logic              snap_free_q;
  logic              tim_free_q;
  logic              busy_q;
  logic [2:0]        lane_q;
  logic [4:0]        index_q;
  logic [TODO-1:0]   todo_q;
  logic              req_q;
  logic              we_q;
  logic [4:0]        step_q;
  logic [31:0]       acc_q;
  logic [31:0]       shifted_q;
  logic [32:0]       sum_q;
  logic [23:0]       wdata_q;
  logic              push_q;
  logic [7:0]        push_addr_q;
  logic [9:0]        push_value_q;
  logic              done_q;

  logic              start;
  logic              finish;
  logic              load_write;
  logic [TODO-1:0]   todo_mask;
  logic [4:0]        next_index;
  logic [23:0]       column_acc;
  logic [4:0]        step_select;
  logic [32:0]       state_wide;
  logic [32:0]       shifted_wide;
  logic [23:0]       saturated;
  logic [10:0]       rounded;
  logic [9:0]        tap_rounded;

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  assign start      = (state_q == IDLE) && !snap_free_q && !tim_free_q;
  assign load_write = (state_q == SATURATE) && !push_q;
  assign finish     = (state_q == DRAIN) && !push_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= PICK;
          end
        end
        PICK: begin
          if (todo_q == '0) begin
            state_q <= DRAIN;
          end else begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          state_q <= SHIFT;
        end
        SHIFT: begin
          state_q <= WAIT;
        end
        WAIT: begin
          if (upd_rvalid) begin
            state_q <= SATURATE;
          end
        end
        SATURATE: begin
          if (load_write) begin
            state_q <= PICK;
          end
        end
        DRAIN: begin
          if (finish) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Slots are taken on their load pulses and freed together at the end
  always_ff @(posedge clk) begin
    if (rst || finish) begin
      snap_free_q <= 1'b1;
    end else if (cols_loaded) begin
      snap_free_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || finish) begin
      tim_free_q <= 1'b1;
    end else if (tim_loaded) begin
      tim_free_q <= 1'b0;
    end
  end

  // Busy from the column snapshot until the last write has been issued,
  // which covers the gap before the timing snapshot arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else if (cols_loaded) begin
      busy_q <= 1'b1;
    end else if ((state_q == PICK) && (todo_q == '0)) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cols_loaded) begin
      lane_q <= cols_lane;
    end
  end

  // ===========================================================================
  // Work list
  // ===========================================================================

  assign todo_mask = {cfg_lag_mask[32*lane_q + 31], cfg_lag_mask[32*lane_q +: LAGS]};

  // lowest pending entry first
  always_comb begin
    next_index = 5'd0;
    for (int j = TODO - 1; j >= 0; j--) begin
      if (todo_q[j]) begin
        next_index = (j == LAGS) ? 5'd31 : 5'(j);
      end
    end
  end

  logic todo_clk;

  ae_clock_gate u_todo_gate (
    .clk         (clk),
    .enable      (start || load_write),
    .test_enable (scan_en),
    .gated_clk   (todo_clk)
  );

  // The entry in service is always the lowest set bit
  always_ff @(posedge todo_clk) begin
    if (start) begin
      todo_q <= todo_mask;
    end else begin
      todo_q <= todo_q & (todo_q - 1'b1);
    end
  end

  // Index stays 0 while idle, which holds off an h fetch of the lane until
  // the update has really passed index 6
  always_ff @(posedge clk) begin
    if (rst || finish) begin
      index_q <= 5'd0;
    end else if ((state_q == PICK) && (todo_q != '0)) begin
      index_q <= next_index;
    end
  end

  // ===========================================================================
  // Store requests
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= ((state_q == PICK) && (todo_q != '0)) || load_write;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= load_write;
  end

  // ===========================================================================
  // Accumulator select and shift
  // ===========================================================================

  // AND-OR select of the column snapshot
  always_comb begin
    column_acc = '0;
    for (int j = 0; j < LAGS; j++) begin
      if (index_q == 5'(j)) begin
        column_acc = column_acc | col_snap[24*j +: 24];
      end
    end
  end

  always_comb begin
    if (index_q == 5'd31) begin
      step_select = cfg_step_phase;
    end else if ((index_q >= 5'd4) && (index_q <= 5'd6)) begin
      step_select = cfg_step_cursor;
    end else begin
      step_select = cfg_step_ffe;
    end
  end

  logic acc_clk;

  ae_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (state_q == SELECT),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // Wide column select registered here, away from the adder
  always_ff @(posedge acc_clk) begin
    if (index_q == 5'd31) begin
      acc_q <= tim_snap;
    end else begin
      acc_q <= {{8{column_acc[23]}}, column_acc};
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SELECT) begin
      step_q <= step_select;
    end
  end

  logic shift_clk;

  ae_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (state_q == SHIFT),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shifted_q <= $signed(acc_q) >>> step_q;
  end

  // ===========================================================================
  // Add at full width, then saturate and round
  // ===========================================================================

  assign state_wide   = {{9{upd_rdata[23]}}, upd_rdata};
  assign shifted_wide = {shifted_q[31], shifted_q};

  logic sum_clk;

  ae_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((state_q == WAIT) && upd_rvalid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= state_wide + shifted_wide;
  end

  always_comb begin
    if (!sum_q[32] && (sum_q[31:23] != 9'h000)) begin
      saturated = 24'h7F_FFFF;
    end else if (sum_q[32] && (sum_q[31:23] != 9'h1FF)) begin
      saturated = 24'h80_0000;
    end else begin
      saturated = sum_q[23:0];
    end
  end

  // Round half up, and only the largest value can overflow
  assign rounded     = {saturated[23], saturated[23:14]} + 11'(saturated[13]);
  assign tap_rounded = (rounded == 11'h200) ? 10'h1FF : rounded[9:0];

  logic write_clk;

  ae_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q      <= saturated;
    push_addr_q  <= {lane_q, index_q};
    push_value_q <= tap_rounded;
  end

  // ===========================================================================
  // Tap push and completion
  // ===========================================================================

  // A push stays offered until the port takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
    end else if (load_write) begin
      push_q <= 1'b1;
    end else if (!tp_full) begin
      push_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= finish;
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign snap_free     = snap_free_q;
  assign tim_free      = tim_free_q;
  assign upd_busy      = busy_q;
  assign upd_lane      = lane_q;
  assign upd_index     = index_q;
  assign upd_req       = req_q;
  assign upd_we        = we_q;
  assign upd_addr      = {lane_q, index_q};
  assign upd_wdata     = wdata_q;
  assign tp_push       = push_q;
  assign tp_addr       = push_addr_q;
  assign tp_value      = push_value_q;
  assign ev_burst_done = done_q;

endmodule
