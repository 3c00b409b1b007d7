// ---------------------------------------------------------------------------
// fakeram_256x128.sv : 256x128 SRAM model that flags idle clock edges
// ---------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  int           idle_edges = 0;

  // Random start contents, so that no test passes on zeros by chance
  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = {$urandom, $urandom, $urandom, $urandom};
    end
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // A write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // An edge with ce_in low in a functional cycle means that the clock gate
  // in front of the macro is open when it should be shut. Shift opens every
  // gate, and X on either signal comes before reset, so neither is flagged.
  always @(posedge clk) begin
    if (ce_in === 1'b0 && genk_ae_scan_mode::scan_en === 1'b0) begin
      idle_edges++;
      $error("%m: clock edge with ce_in low in a functional cycle at time %0t (%0d so far)", $time, idle_edges);
    end
  end

endmodule
