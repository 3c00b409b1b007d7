// ---------------------------------------------------------------------------
// ae_timing_corr.sv : error times sample slope, 32-bit accumulator
// ---------------------------------------------------------------------------

module ae_timing_corr (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            err_valid,
  input  logic            err_first,
  input  logic            err_last,
  input  logic            err_abort,
  input  logic [8*9-1:0]  err_e,
  input  logic [8*9-1:0]  err_zd,

  input  logic            tim_free,
  output logic            tim_loaded,
  output logic [31:0]     tim_snap
);

  // ===========================================================================
  // Half products
  // ===========================================================================

  // Each product is split at bit 4 of the slope so that no stage holds a full
  // 9 x 9 multiplier. The beat sum adds the two halves back together.
  logic               half_valid_q;
  logic               half_first_q;
  logic               half_last_q;
  logic               half_abort_q;
  logic signed [12:0] low_q  [8];
  logic signed [13:0] high_q [8];
  logic               half_clk;

  always_ff @(posedge clk) begin
    half_valid_q <= ~rst & err_valid;
    half_first_q <= ~rst & err_first;
    half_last_q  <= ~rst & err_last;
    half_abort_q <= ~rst & err_abort;
  end

  ae_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (err_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    for (int i = 0; i < 8; i++) begin
      low_q[i]  <= signed'(err_e[9*i +: 9]) * signed'({1'b0, err_zd[9*i +: 4]});
      high_q[i] <= signed'(err_e[9*i +: 9]) * signed'(err_zd[9*i + 4 +: 5]);
    end
  end

  // ===========================================================================
  // Beat sum
  // ===========================================================================

  logic signed [19:0] beat_sum;

  logic               sum_valid_q;
  logic               sum_first_q;
  logic               sum_last_q;
  logic               sum_abort_q;
  logic signed [19:0] sum_q;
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
    sum_abort_q <= ~rst & half_abort_q;
  end

  ae_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (half_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= beat_sum;
  end

  // ===========================================================================
  // Accumulator and snapshot
  // ===========================================================================

  logic               copy;
  logic signed [31:0] acc_total;

  logic signed [31:0] acc_q;
  logic signed [31:0] snap_q;
  logic               pending_q;
  logic               loaded_q;
  logic               acc_clk;
  logic               snap_clk;

  // The first beat clears the sum, so neither a reset nor an abort marker
  // needs to
  assign acc_total = (sum_first_q ? 32'sd0 : acc_q) + (sum_valid_q ? 32'(sum_q) : 32'sd0);

  // The last sum waits in the accumulator while the slot is busy
  assign copy = (sum_last_q | pending_q) & tim_free;

  ae_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (sum_valid_q),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_q <= acc_total;
  end

  ae_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_q <= acc_total;
  end

  always_ff @(posedge clk) begin
    pending_q <= ~rst & ~sum_abort_q & ~tim_free & (pending_q | sum_last_q);
    loaded_q  <= ~rst & copy;
  end

  assign tim_loaded = loaded_q;
  assign tim_snap   = snap_q;

endmodule
