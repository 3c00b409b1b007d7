// ---------------------------------------------------------------------------
// ae_corr_column.sv : one lag column, product sum and accumulator
// ---------------------------------------------------------------------------

module ae_corr_column (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             sum_load,
  input  logic [8*9-1:0]   e,
  input  logic [8*11-1:0]  e3,
  input  logic [8*3-1:0]   level,

  input  logic             acc_add,
  input  logic             acc_clear,
  input  logic             snap_load,
  output logic [23:0]      snap
);

  // ===========================================================================
  // Product sum
  // ===========================================================================

  logic [10:0]        operand  [8];
  logic [7:0]         negate;
  logic signed [13:0] sum;

  logic signed [13:0] sum_q;
  logic               sum_clk;

  // A negative level inverts the operand and adds its +1 into the tree
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [10:0] magnitude;
      negate[i] = level[3*i + 2];
      magnitude = (e3[11*i +: 11] & {11{level[3*i + 1]}})
                | (11'(signed'(e[9*i +: 9])) & {11{level[3*i]}});
      operand[i] = magnitude ^ {11{negate[i]}};
    end
    sum = 14'(signed'(operand[0])) + 14'(signed'(operand[1]))
        + 14'(signed'(operand[2])) + 14'(signed'(operand[3]))
        + 14'(signed'(operand[4])) + 14'(signed'(operand[5]))
        + 14'(signed'(operand[6])) + 14'(signed'(operand[7]))
        + 14'(negate[0]) + 14'(negate[1]) + 14'(negate[2]) + 14'(negate[3])
        + 14'(negate[4]) + 14'(negate[5]) + 14'(negate[6]) + 14'(negate[7]);
  end

  ae_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= sum;
  end

  // ===========================================================================
  // Accumulator and snapshot
  // ===========================================================================

  logic signed [23:0] acc_total;

  logic signed [23:0] acc_q;
  logic signed [23:0] snap_q;
  logic               acc_clk;
  logic               snap_clk;

  assign acc_total = (acc_clear ? 24'sd0 : acc_q) + (acc_add ? 24'(sum_q) : 24'sd0);

  ae_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_add),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_q <= acc_total;
  end

  ae_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_q <= acc_total;
  end

  assign snap = snap_q;

endmodule
