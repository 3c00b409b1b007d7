// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int HALF    = 2500;
  localparam int LONGEST = 4096;
  localparam int CHECKED = 600;
  localparam int STREAM  = LONGEST + CHECKED;

  // Chain lengths and clocks come from the stitching report as plusargs
  int   length     [CHAINS];
  bit   on_pclk    [CHAINS];

  bit   pattern    [CHAINS][STREAM];
  logic observed   [CHAINS][STREAM];
  int   shifted    [CHAINS];
  int   misses     [CHAINS];
  int   first_miss [CHAINS];
  int   moved_at   [CHAINS];

  // ---------------------------------------------------------------------------
  // Design under test, in shift mode
  // ---------------------------------------------------------------------------

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  genk_ae dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .cap_valid    (1'b0),
    .cap_first    (1'b0),
    .cap_lane     (3'd0),
    .cap_data     (160'd0),
    .cap_req      (),
    .cap_req_lane (),
    .tap_valid    (),
    .tap_addr     (),
    .tap_value    (),
    .tap_ready    (1'b0),
    .pt_in_valid  (4'd0),
    .pt_in_data   (384'd0),
    .pt_out_valid (),
    .pt_out_data  (),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .pstrb        (4'd0),
    .pprot        (3'd0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // A different stream on every chain, so that crossed chains show
  function automatic void make_patterns();
    int unsigned state;

    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h0101_0101);
      for (int n = 0; n < STREAM; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][n] = state[31];
      end
    end
  endfunction

  // Every SDFH stage stores its scan input inverted at QN
  function automatic bit inverted(input int stages);
    return stages % 2 == 1;
  endfunction

  function automatic string row(input int k);
    return $sformatf("%5d  %s  %6d  %s  %12d", k, on_pclk[k] ? "pclk " : "clk  ", length[k],
                     inverted(length[k]) ? "yes     " : "no      ", shifted[k]);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift one clock domain
  // ---------------------------------------------------------------------------

  // Only the named clock toggles. Chains of the other clock must hold their
  // outputs, which shows that each chain is on the clock it is listed under.
  task automatic shift_domain(input bit pclk_side);
    int   cycles = 0;
    logic held [CHAINS];

    for (int k = 0; k < CHAINS; k++) begin
      held[k] = scan_out[k];
      if (on_pclk[k] == pclk_side && length[k] + CHECKED > cycles)
        cycles = length[k] + CHECKED;
    end

    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = on_pclk[k] == pclk_side ? pattern[k][n] : 1'b0;
      #(HALF);
      if (pclk_side)
        pclk = 1'b1;
      else
        clk = 1'b1;
      #(HALF);

      for (int k = 0; k < CHAINS; k++) begin
        if (on_pclk[k] != pclk_side) begin
          if (scan_out[k] !== held[k] && moved_at[k] == 0)
            moved_at[k] = n + 1;
          continue;
        end
        observed[k][n] = scan_out[k];
        if (n >= length[k] - 1) begin
          if (scan_out[k] !== (pattern[k][n - length[k] + 1] ^ inverted(length[k]))) begin
            if (misses[k] == 0)
              first_miss[k] = n;
            misses[k]++;
          end
          shifted[k]++;
        end
      end

      clk  = 1'b0;
      pclk = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Diagnosis of a failing chain
  // ---------------------------------------------------------------------------

  // Looks for the scan input and stage count that the output does follow,
  // over the last CHECKED cycles of its shift
  function automatic string diagnose(input int k);
    int cycles = length[k] + CHECKED;
    int start;
    bit match;

    for (int source = 0; source < CHAINS; source++) begin
      if (on_pclk[source] != on_pclk[k])
        continue;
      for (int stages = 1; stages <= LONGEST && stages <= cycles - 64; stages++) begin
        for (int flip = 0; flip < 2; flip++) begin
          match = 1'b1;
          start = cycles - CHECKED > stages - 1 ? cycles - CHECKED : stages - 1;
          for (int n = start; n < cycles && match; n++)
            match = observed[k][n] === (pattern[source][n - stages + 1] ^ flip[0]);
          if (match)
            return $sformatf("output follows scan_in[%0d] after %0d stages%s", source, stages,
                             flip ? ", inverted" : "");
        end
      end
    end
    return "output follows no scan input";
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    string clock_name;
    int    failed;

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k]     = 0;
      on_pclk[k]    = 1'b0;
      shifted[k]    = 0;
      misses[k]     = 0;
      first_miss[k] = 0;
      moved_at[k]   = 0;
      clock_name    = "";
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > LONGEST) begin
        $display("SCAN FAIL no usable length for chain %0d", k);
        $error("chain %0d has no length", k);
        $finish;
      end
      void'($value$plusargs($sformatf("clock_%0d=%%s", k), clock_name));
      if (clock_name != "clk" && clock_name != "pclk") begin
        $display("SCAN FAIL chain %0d is on clock '%s', not clk or pclk", k, clock_name);
        $error("chain %0d has no known clock", k);
        $finish;
      end
      on_pclk[k] = clock_name == "pclk";
    end

    make_patterns();
    shift_domain(1'b0);
    shift_domain(1'b1);

    $display("chain  clock  stages  inverted  bits checked  result");
    for (int k = 0; k < CHAINS; k++) begin
      if (misses[k] == 0 && moved_at[k] == 0 && shifted[k] >= CHECKED) begin
        $display("%s  pass", row(k));
        continue;
      end
      failed++;
      if (moved_at[k] != 0)
        $display("%s  FAIL: output moved at edge %0d of the other clock", row(k), moved_at[k]);
      else
        $display("%s  FAIL: %0d bits wrong from edge %0d; %s", row(k), misses[k], first_miss[k] + 1,
                 diagnose(k));
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule
