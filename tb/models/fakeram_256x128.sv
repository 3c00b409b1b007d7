// ---------------------------------------------------------------------------
// fakeram_256x128.sv : behavioural model of the 256x128 SRAM macro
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

endmodule
