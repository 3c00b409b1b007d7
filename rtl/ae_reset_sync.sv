// ---------------------------------------------------------------------------
// ae_reset_sync.sv : reset synchronizer with optional stretch
// ---------------------------------------------------------------------------

module ae_reset_sync #(
  parameter int STRETCH = 0
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  // Plain flops, so reset asserts and releases on a clock edge
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= !reset_n_in;
    stage2_q <= stage1_q;
  end

  if (STRETCH == 0) begin : g_direct

    assign reset_out = stage2_q;

  end else begin : g_stretch

    localparam int CountWidth = $clog2(STRETCH + 1);

    logic [CountWidth-1:0] count_q;
    logic                  reset_q;

    // Hold for STRETCH cycles after release
    always_ff @(posedge clk) begin
      if (stage2_q) begin
        count_q <= CountWidth'(STRETCH - 1);
      end else if (count_q != '0) begin
        count_q <= count_q - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      reset_q <= stage2_q || (count_q != '0);
    end

    assign reset_out = reset_q;

  end

endmodule
