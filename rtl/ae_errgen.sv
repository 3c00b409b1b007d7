// ---------------------------------------------------------------------------
// ae_errgen.sv : error generator, eight symbols a beat
// ---------------------------------------------------------------------------

module ae_errgen #(
  parameter int LAGS = 31
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  win_valid,
  input  logic                  win_first,
  input  logic                  win_last,
  input  logic                  win_abort,
  input  logic [2:0]            win_lane,
  input  logic [29:0]           win_h,
  input  logic [3*(LAGS+7)-1:0] win_dec,
  input  logic [8*10-1:0]       win_z,

  output logic                  err_valid,
  output logic                  err_first,
  output logic                  err_last,
  output logic                  err_abort,
  output logic [2:0]            err_lane,
  output logic [8*9-1:0]        err_e,
  output logic [8*11-1:0]       err_e3,
  output logic [3*(LAGS+7)-1:0] err_dec,
  output logic [8*9-1:0]        err_zd
);

  localparam int WIN = LAGS + 7;

  // ===========================================================================
  // Stage 1: tap multiples
  // ===========================================================================

  logic signed [9:0]  h_in      [3];
  logic signed [11:0] h3_in     [3];

  logic               s1_valid_q;
  logic               s1_first_q;
  logic               s1_last_q;
  logic               s1_abort_q;
  logic [2:0]         s1_lane_q;
  logic signed [9:0]  s1_h_q     [3];
  logic signed [10:0] s1_hneg_q  [3];
  logic signed [11:0] s1_h3_q    [3];
  logic signed [11:0] s1_h3neg_q [3];
  logic [8*10-1:0]    s1_z_q;
  logic [3*WIN-1:0]   s1_dec_q;
  logic               s1_clk;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      h_in[k] = win_h[10*k +: 10];
      h3_in[k] = 12'(h_in[k]) + 12'(signed'({h_in[k], 1'b0}));
    end
  end

  always_ff @(posedge clk) begin
    s1_valid_q <= ~rst & win_valid;
    s1_first_q <= ~rst & win_first;
    s1_last_q  <= ~rst & win_last;
    s1_abort_q <= ~rst & win_abort;
  end

  ae_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_lane_q <= win_lane;
    for (int k = 0; k < 3; k++) begin
      s1_h_q[k]     <= h_in[k];
      s1_hneg_q[k]  <= -11'(h_in[k]);
      s1_h3_q[k]    <= h3_in[k];
      s1_h3neg_q[k] <= -h3_in[k];
    end
    s1_z_q   <= win_z;
    s1_dec_q <= win_dec;
  end

  // ===========================================================================
  // Stage 2: quarter-unit error and sample slope
  // ===========================================================================

  logic signed [13:0] quarter   [8];
  logic signed [8:0]  slope     [8];

  logic               s2_valid_q;
  logic               s2_first_q;
  logic               s2_last_q;
  logic               s2_abort_q;
  logic [2:0]         s2_lane_q;
  logic signed [13:0] s2_quarter_q [8];
  logic [8*9-1:0]     s2_zd_q;
  logic [3*WIN-1:0]   s2_dec_q;
  logic               s2_clk;

  // Each tap term is -H * L(d), chosen from the precomputed multiples
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [13:0] term [3];
      logic signed [7:0]  z_now;
      logic signed [7:0]  z_next;
      logic signed [7:0]  z_prev;
      for (int k = 0; k < 3; k++) begin
        int m;
        logic       in_burst;
        logic [1:0] code;
        m = i + LAGS - 5 - k;
        in_burst = s1_dec_q[3*m + 2];
        code = s1_dec_q[3*m +: 2];
        term[k] = '0;
        if (in_burst) begin
          case (code)
            2'd0:    term[k] = 14'(s1_h3_q[k]);
            2'd1:    term[k] = 14'(s1_h_q[k]);
            2'd2:    term[k] = 14'(s1_hneg_q[k]);
            default: term[k] = 14'(s1_h3neg_q[k]);
          endcase
        end
      end
      z_prev = s1_z_q[8*i +: 8];
      z_now  = s1_z_q[8*(i+1) +: 8];
      z_next = s1_z_q[8*(i+2) +: 8];
      quarter[i] = 14'(signed'({z_now, 2'b00})) + term[0] + term[1] + term[2];
      slope[i] = 9'(z_next) - 9'(z_prev);
    end
  end

  always_ff @(posedge clk) begin
    s2_valid_q <= ~rst & s1_valid_q;
    s2_first_q <= ~rst & s1_first_q;
    s2_last_q  <= ~rst & s1_last_q;
    s2_abort_q <= ~rst & s1_abort_q;
  end

  ae_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_lane_q <= s1_lane_q;
    for (int i = 0; i < 8; i++) begin
      s2_quarter_q[i] <= quarter[i];
      s2_zd_q[9*i +: 9] <= slope[i];
    end
    s2_dec_q <= s1_dec_q;
  end

  // ===========================================================================
  // Stage 3: floor, saturate, times three
  // ===========================================================================

  logic signed [8:0]  error     [8];
  logic signed [10:0] error3    [8];

  logic               s3_valid_q;
  logic               s3_first_q;
  logic               s3_last_q;
  logic               s3_abort_q;
  logic [2:0]         s3_lane_q;
  logic [8*9-1:0]     s3_e_q;
  logic [8*11-1:0]    s3_e3_q;
  logic [8*9-1:0]     s3_zd_q;
  logic [3*WIN-1:0]   s3_dec_q;
  logic               s3_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [11:0] floored;
      floored = s2_quarter_q[i][13:2];
      if (floored > 12'sd255)
        error[i] = 9'sd255;
      else if (floored < -12'sd256)
        error[i] = -9'sd256;
      else
        error[i] = floored[8:0];
      error3[i] = 11'(error[i]) + 11'(signed'({error[i], 1'b0}));
    end
  end

  always_ff @(posedge clk) begin
    s3_valid_q <= ~rst & s2_valid_q;
    s3_first_q <= ~rst & s2_first_q;
    s3_last_q  <= ~rst & s2_last_q;
    s3_abort_q <= ~rst & s2_abort_q;
  end

  ae_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_lane_q <= s2_lane_q;
    for (int i = 0; i < 8; i++) begin
      s3_e_q[9*i +: 9] <= error[i];
      s3_e3_q[11*i +: 11] <= error3[i];
    end
    s3_zd_q  <= s2_zd_q;
    s3_dec_q <= s2_dec_q;
  end

  // ===========================================================================
  // Error stream
  // ===========================================================================

  assign err_valid = s3_valid_q;
  assign err_first = s3_first_q;
  assign err_last  = s3_last_q;
  assign err_abort = s3_abort_q;
  assign err_lane  = s3_lane_q;
  assign err_e     = s3_e_q;
  assign err_e3    = s3_e3_q;
  assign err_zd    = s3_zd_q;
  assign err_dec   = s3_dec_q;

endmodule
