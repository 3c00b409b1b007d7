// ---------------------------------------------------------------------------
// ae_corr_array.sv : lag columns, broadcast and snapshot control
// ---------------------------------------------------------------------------

module ae_corr_array #(
  parameter int LAGS = 31
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  err_valid,
  input  logic                  err_first,
  input  logic                  err_last,
  input  logic                  err_abort,
  input  logic [2:0]            err_lane,
  input  logic [8*9-1:0]        err_e,
  input  logic [8*11-1:0]       err_e3,
  input  logic [3*(LAGS+7)-1:0] err_dec,

  input  logic                  snap_free,
  output logic                  cols_loaded,
  output logic [2:0]            cols_lane,
  output logic [LAGS*24-1:0]    col_snap
);

  localparam int GROUP  = 6;
  localparam int GROUPS = (LAGS + GROUP - 1) / GROUP;

  // ===========================================================================
  // Broadcast registers, one set a group
  // ===========================================================================

  logic [3*(LAGS+7)-1:0] err_level;
  logic [8*9-1:0]        grp_e       [GROUPS];
  logic [8*11-1:0]       grp_e3      [GROUPS];
  logic [8*3-1:0]        col_level   [LAGS];
  logic [GROUPS-1:0]     grp_valid_q;
  logic [GROUPS-1:0]     grp_first_q;
  logic [GROUPS-1:0]     grp_last_q;

  logic [GROUPS-1:0]     sum_valid_q;
  logic [GROUPS-1:0]     sum_first_q;
  logic [GROUPS-1:0]     sum_last_q;

  logic [GROUPS-1:0]     acc_add;
  logic [GROUPS-1:0]     acc_clear;
  logic [GROUPS-1:0]     snap_load;

  logic                  pending_q;

  // Each window entry is recoded once into the selects of its level
  // (single, triple, negate), so that no column decodes it on the long path
  always_comb begin
    for (int m = 0; m < LAGS + 7; m++) begin
      logic       in_burst;
      logic [1:0] code;
      in_burst = err_dec[3*m + 2];
      code = err_dec[3*m +: 2];
      err_level[3*m]     = in_burst & (code[1] ^ code[0]);
      err_level[3*m + 1] = in_burst & ~(code[1] ^ code[0]);
      err_level[3*m + 2] = in_burst & ~code[1];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // Columns FIRST..LAST read window entries LOW..LOW+WIDTH-1
    localparam int FIRST = GROUP * g;
    localparam int LAST  = (FIRST + GROUP - 1 < LAGS) ? FIRST + GROUP - 1 : LAGS - 1;
    localparam int LOW   = LAGS - 1 - LAST;
    localparam int WIDTH = LAST - FIRST + 8;

    logic [8*9-1:0]     e_q;
    logic [8*11-1:0]    e3_q;
    logic [3*WIDTH-1:0] level_q;
    logic               data_clk;

    ae_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (err_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      e_q     <= err_e;
      e3_q    <= err_e3;
      level_q <= err_level[3*LOW +: 3*WIDTH];
    end

    always_ff @(posedge clk) begin
      grp_valid_q[g] <= ~rst & err_valid;
      grp_first_q[g] <= ~rst & err_first;
      grp_last_q[g]  <= ~rst & err_last;
      sum_valid_q[g] <= ~rst & grp_valid_q[g];
      sum_first_q[g] <= ~rst & grp_first_q[g];
      sum_last_q[g]  <= ~rst & grp_last_q[g];
    end

    assign grp_e[g]  = e_q;
    assign grp_e3[g] = e3_q;

    for (genvar j = FIRST; j <= LAST; j++) begin : g_slice
      assign col_level[j] = level_q[3*(LAST-j) +: 24];
    end

    // The first beat clears the accumulators, so neither a reset nor an
    // abort marker needs to
    assign acc_add[g]   = sum_valid_q[g];
    assign acc_clear[g] = sum_first_q[g];
    assign snap_load[g] = (sum_last_q[g] | pending_q) & snap_free;
  end

  // ===========================================================================
  // Columns
  // ===========================================================================

  for (genvar j = 0; j < LAGS; j++) begin : g_col
    ae_corr_column u_col (
      .clk       (clk),
      .scan_en   (scan_en),
      .sum_load  (grp_valid_q[j / GROUP]),
      .e         (grp_e[j / GROUP]),
      .e3        (grp_e3[j / GROUP]),
      .level     (col_level[j]),
      .acc_add   (acc_add[j / GROUP]),
      .acc_clear (acc_clear[j / GROUP]),
      .snap_load (snap_load[j / GROUP]),
      .snap      (col_snap[24*j +: 24])
    );
  end

  // ===========================================================================
  // Snapshot control
  // ===========================================================================

  logic       copy;

  logic       grp_abort_q;
  logic       sum_abort_q;
  logic [2:0] grp_lane_q;
  logic [2:0] sum_lane_q;
  logic       cols_loaded_q;
  logic [2:0] cols_lane_q;

  // The last sum waits in the accumulators while the slot is busy
  assign copy = (sum_last_q[0] | pending_q) & snap_free;

  always_ff @(posedge clk) begin
    grp_abort_q   <= ~rst & err_abort;
    sum_abort_q   <= ~rst & grp_abort_q;
    pending_q     <= ~rst & ~sum_abort_q & ~snap_free & (pending_q | sum_last_q[0]);
    cols_loaded_q <= ~rst & copy;
  end

  always_ff @(posedge clk) begin
    if (err_valid)
      grp_lane_q <= err_lane;
    if (grp_valid_q[0])
      sum_lane_q <= grp_lane_q;
    if (copy)
      cols_lane_q <= sum_lane_q;
  end

  assign cols_loaded = cols_loaded_q;
  assign cols_lane   = cols_lane_q;

endmodule
