// ---------------------------------------------------------------------------
// ae_metric.sv : squared error sum, kept per lane
// ---------------------------------------------------------------------------

module ae_metric (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            err_valid,
  input  logic            err_first,
  input  logic            err_last,
  // Unused, because the next first beat clears what a dropped burst left
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            err_abort,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]      err_lane,
  input  logic [8*9-1:0]  err_e,

  output logic [8*32-1:0] metric_flat
);

  // ===========================================================================
  // Half squares
  // ===========================================================================

  // Each square is split at bit 4 of one factor so that no stage holds a full
  // 9 x 9 multiplier. The beat sum adds the two halves back together.
  logic               half_valid_q;
  logic               half_first_q;
  logic               half_last_q;
  logic [2:0]         half_lane_q;
  logic signed [12:0] low_q  [8];
  logic signed [13:0] high_q [8];
  logic               half_clk;

  always_ff @(posedge clk) begin
    half_valid_q <= ~rst & err_valid;
    half_first_q <= ~rst & err_first;
    half_last_q  <= ~rst & err_last;
  end

  ae_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (err_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_lane_q <= err_lane;
    for (int i = 0; i < 8; i++) begin
      low_q[i]  <= signed'(err_e[9*i +: 9]) * signed'({1'b0, err_e[9*i +: 4]});
      high_q[i] <= signed'(err_e[9*i +: 9]) * signed'(err_e[9*i + 4 +: 5]);
    end
  end

  // ===========================================================================
  // Beat sum
  // ===========================================================================

  logic signed [19:0] beat_sum;

  logic               sum_valid_q;
  logic               sum_first_q;
  logic               sum_last_q;
  logic [2:0]         sum_lane_q;
  logic [19:0]        sum_q;
  logic               sum_clk;

  always_comb begin
    beat_sum = '0;
    for (int i = 0; i < 8; i++) begin
      beat_sum = beat_sum + 20'(low_q[i]) + 20'(signed'({high_q[i], 4'b0000}));
    end
  end

  always_ff @(posedge clk) begin
    sum_valid_q <= ~rst & half_valid_q;
    sum_first_q <= ~rst & half_first_q;
    sum_last_q  <= ~rst & half_last_q;
  end

  ae_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (half_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_lane_q <= half_lane_q;
    sum_q      <= beat_sum;
  end

  // ===========================================================================
  // Accumulator
  // ===========================================================================

  logic [31:0] acc_total;

  logic [31:0] acc_q;
  logic        acc_clk;

  // The first beat clears the sum, so neither a reset nor an abort marker
  // needs to
  assign acc_total = (sum_first_q ? 32'd0 : acc_q) + 32'(sum_q);

  ae_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (sum_valid_q),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_q <= acc_total;
  end

  // ===========================================================================
  // Result registers
  // ===========================================================================

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic        write;
    logic [31:0] metric_q;
    logic        metric_clk;

    assign write = sum_last_q & (sum_lane_q == 3'(l));

    ae_clock_gate u_metric_gate (
      .clk         (clk),
      .enable      (rst | write),
      .test_enable (scan_en),
      .gated_clk   (metric_clk)
    );

    always_ff @(posedge metric_clk) begin
      metric_q <= rst ? 32'd0 : acc_total;
    end

    assign metric_flat[32*l +: 32] = metric_q;
  end

endmodule
