// ---------------------------------------------------------------------------
// ae_tap_port.sv : valid/ready output register for tap writes
// ---------------------------------------------------------------------------

module ae_tap_port (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // push from the update unit
  input  logic       tp_push,
  input  logic [7:0] tp_addr,
  input  logic [9:0] tp_value,
  output logic       tp_full,

  // lane side
  output logic       tap_valid,
  output logic [7:0] tap_addr,
  output logic [9:0] tap_value,
  input  logic       tap_ready
);

  logic       valid_q;
  logic [7:0] addr_q;
  logic [9:0] value_q;
  logic       take;
  logic       word_clk;

  // tap_ready reaches the enable through two gates only
  assign tp_full = valid_q && !tap_ready;
  assign take    = tp_push && !tp_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (take) begin
      valid_q <= 1'b1;
    end else if (tap_ready) begin
      valid_q <= 1'b0;
    end
  end

  // word registers
  ae_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    addr_q  <= tp_addr;
    value_q <= tp_value;
  end

  assign tap_valid = valid_q;
  assign tap_addr  = addr_q;
  assign tap_value = value_q;

endmodule
