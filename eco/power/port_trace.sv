// ---------------------------------------------------------------------------
// port_trace.sv : cycle trace of the top's outputs
// ---------------------------------------------------------------------------

module port_trace (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         cap_req,
  input  logic [2:0]   cap_req_lane,
  input  logic         tap_valid,
  input  logic [7:0]   tap_addr,
  input  logic [9:0]   tap_value,
  input  logic [3:0]   pt_out_valid,
  input  logic [383:0] pt_out_data,

  input  logic [31:0]  prdata,
  input  logic         pready,
  input  logic         pslverr
);

  string  trace_name;
  int     trace_file = 0;
  longint clk_cycles = 0;
  longint pclk_cycles = 0;

  initial begin
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        $fatal(1, "port_trace: cannot write %s", trace_name);
    end
  end

  final begin
    if (trace_file != 0)
      $fclose(trace_file);
  end

  // Cycle counts
  // Each domain counts from its first rising edge with both resets released,
  // and keeps counting through later resets.
  always @(posedge clk)
    if (clk_cycles > 0 || (rst_n === 1'b1 && presetn === 1'b1))
      clk_cycles = clk_cycles + 1;

  always @(posedge pclk)
    if (pclk_cycles > 0 || (rst_n === 1'b1 && presetn === 1'b1))
      pclk_cycles = pclk_cycles + 1;

  // Samples
  // Outputs are read on the falling edge, where the bench reads them too, so
  // no simulator ordering within a rising edge can move a value.
  always @(negedge clk)
    if (trace_file != 0 && clk_cycles > 0)
      $fdisplay(trace_file, "clk %0d %h %h %h %h %h %h %h", clk_cycles, cap_req, cap_req_lane, tap_valid, tap_addr,
                tap_value, pt_out_valid, pt_out_data);

  always @(negedge pclk)
    if (trace_file != 0 && pclk_cycles > 0)
      $fdisplay(trace_file, "pclk %0d %h %h %h", pclk_cycles, prdata, pready, pslverr);

endmodule

bind genk_ae port_trace u_port_trace (.*);
