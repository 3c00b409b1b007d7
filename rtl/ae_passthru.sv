// ---------------------------------------------------------------------------
// ae_passthru.sv : two register stages for neighbour transmit data
// ---------------------------------------------------------------------------

module ae_passthru (
  input  logic         clk,
  input  logic [3:0]   pt_in_valid,
  input  logic [383:0] pt_in_data,
  output logic [3:0]   pt_out_valid,
  output logic [383:0] pt_out_data
);

  // No reset and no clock gate, so a core reset never stops the neighbour
  logic [387:0] stage1_q;
  logic [387:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= {pt_in_valid, pt_in_data};
    stage2_q <= stage1_q;
  end

  assign pt_out_data  = stage2_q[383:0];
  assign pt_out_valid = stage2_q[387:384];

endmodule
