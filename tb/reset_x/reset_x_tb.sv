// ---------------------------------------------------------------------------
// reset_x_tb.sv : four-state check of the outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_PERIOD  = 903;
  localparam int PCLK_PERIOD = 5000;

  // A reset counts as acted four edges of its clock after its input fell:
  // two synchronizer stages, the stretch register and the output register.
  localparam int ACT_EDGES = 4;

  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] COEF_ADDR = 12'h028;
  localparam logic [11:0] COEF_DATA = 12'h02C;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always begin
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end

  // off the core clock's grid
  initial begin
    #1300;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         cap_valid   = 1'b0;
  logic         cap_first   = 1'b0;
  logic [2:0]   cap_lane    = '0;
  logic [159:0] cap_data    = '0;
  logic         tap_ready   = 1'b0;
  logic [11:0]  paddr       = '0;
  logic         psel        = 1'b0;
  logic         penable     = 1'b0;
  logic         pwrite      = 1'b0;
  logic [31:0]  pwdata      = '0;
  logic [3:0]   pstrb       = '0;
  logic [3:0]   pt_in_valid = 4'h0;

  wire          cap_req;
  wire  [2:0]   cap_req_lane;
  wire          tap_valid;
  wire  [7:0]   tap_addr;
  wire  [9:0]   tap_value;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [3:0]   pt_out_valid;
  wire  [383:0] pt_out_data;
  wire  [15:0]  scan_out;

  genk_ae dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .cap_valid    (cap_valid),
    .cap_first    (cap_first),
    .cap_lane     (cap_lane),
    .cap_data     (cap_data),
    .cap_req      (cap_req),
    .cap_req_lane (cap_req_lane),
    .tap_valid    (tap_valid),
    .tap_addr     (tap_addr),
    .tap_value    (tap_value),
    .tap_ready    (tap_ready),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (384'd0),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pprot        (3'd0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  string  last_reset   = "both at power-up";
  bit     core_armed   = 1'b0;
  bit     apb_armed    = 1'b0;
  int     core_edges   = 0;
  int     apb_edges    = 0;
  longint core_checked = 0;
  longint apb_checked  = 0;
  longint pt_checked   = 0;
  int     bursts       = 0;
  int     transfers    = 0;
  int     accesses     = 0;
  int     errors       = 0;
  bit     verdict      = 1'b0;

  function automatic void fail(input string what);
    if (verdict)
      return;
    verdict = 1'b1;
    $display("RESET_X FAIL %s at %0t ps, last reset: %s", what, $time, last_reset);
    $error("%s", what);
    $finish;
  endfunction

  initial begin
    #40_000_000;
    fail("watchdog: the sequence did not end within 40 us");
  end

  // ---------------------------------------------------------------------------
  // Output checks, on falling edges
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (!rst_n && !core_armed && ++core_edges >= ACT_EDGES)
      core_armed = 1'b1;
    if (core_armed) begin
      core_checked++;
      if ($isunknown(cap_req))
        fail($sformatf("cap_req is %b", cap_req));
      if ($isunknown(cap_req_lane))
        fail($sformatf("cap_req_lane is %b", cap_req_lane));
      if ($isunknown(tap_valid))
        fail($sformatf("tap_valid is %b", tap_valid));
      if (tap_valid === 1'b1 && $isunknown({tap_addr, tap_value}))
        fail($sformatf("tap_valid is 1 with tap_addr %h, tap_value %h", tap_addr, tap_value));
    end
  end

  always @(negedge pclk) begin
    if (!presetn && !apb_armed && ++apb_edges >= ACT_EDGES)
      apb_armed = 1'b1;
    if (apb_armed) begin
      apb_checked++;
      if ($isunknown(pready))
        fail($sformatf("pready is %b", pready));
      if ($isunknown(pslverr))
        fail($sformatf("pslverr is %b", pslverr));
    end
  end

  // ---------------------------------------------------------------------------
  // Pass-through: known valids from the neighbour, judged from the second edge
  // ---------------------------------------------------------------------------

  // The stages have no reset, so the check runs through every reset. The
  // second falling edge follows the second rising edge.
  int         clk_falls = 0;
  logic [3:0] pt_sent   = 4'h0;

  always @(negedge clk) begin
    if (++clk_falls >= 2) begin
      pt_checked++;
      if ($isunknown(pt_out_valid))
        fail($sformatf("pt_out_valid is %b", pt_out_valid));
      if (pt_out_valid !== pt_sent)
        fail($sformatf("pt_out_valid is %b, pt_in_valid two edges before was %b", pt_out_valid, pt_sent));
    end

    pt_sent     = pt_in_valid;
    pt_in_valid = pt_in_valid + 4'd5;
  end

  // The outputs before any reset has acted show that the run starts unknown
  string start_state = "";

  initial begin
    @(negedge clk);
    start_state = $sformatf("cap_req %b, tap_valid %b, pt_out_valid %b", cap_req, tap_valid, pt_out_valid);
    @(negedge pclk);
    start_state = $sformatf("%s, pready %b, pslverr %b", start_state, pready, pslverr);
  end

  // ---------------------------------------------------------------------------
  // Lane side: answers every request with a burst of 512 words
  // ---------------------------------------------------------------------------

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int word = -1;

  always @(negedge clk) begin
    cap_valid = 1'b0;
    cap_first = 1'b0;
    if (word < 0 && cap_req === 1'b1) begin
      word     = 0;
      cap_lane = cap_req_lane;
      bursts++;
    end
    if (word >= 0) begin
      cap_valid = 1'b1;
      cap_first = word == 0;
      cap_data  = {draw(), draw(), draw(), draw(), draw()};
      word      = word == 511 ? -1 : word + 1;
    end

    if (tap_valid === 1'b1 && tap_ready)
      transfers++;
    tap_ready = draw() % 4 != 0;
  end

  // ---------------------------------------------------------------------------
  // APB master, driving on falling pclk edges
  // ---------------------------------------------------------------------------

  // Ends early, without an answer, when presetn falls during the access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;

    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = 4'hF;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && presetn && waited < 4000) begin
      @(negedge pclk);
      waited++;
    end
    if (pready === 1'b1) begin
      accesses++;
      errors += pslverr === 1'b1;
      @(negedge pclk);
    end else if (presetn) begin
      fail($sformatf("no answer to an APB access of %h", address));
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic core_reset(input int cycles, input string label);
    @(negedge clk);
    last_reset = label;
    rst_n = 1'b0;
    $display("rst_n falls at %0t ps: tap_valid %b, lane side at word %0d, APB psel %b", $time, tap_valid, word, psel);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles, input string label);
    @(negedge pclk);
    last_reset = label;
    presetn = 1'b0;
    $display("presetn falls at %0t ps: psel %b, penable %b, paddr %h", $time, psel, penable, paddr);
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic wait_for_transfer(input int limit);
    int start = transfers;

    for (int n = 0; n < limit && transfers == start; n++)
      @(negedge clk);
    if (transfers == start)
      fail($sformatf("no tap transfer within %0d cycles", limit));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    // power-up: both resets from time zero
    repeat (20) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    last_reset = "both at power-up, released";

    // traffic until tap transfers flow
    apb_access(1'b1, CTRL, 32'h1);
    wait_for_transfer(6000);
    repeat (20) @(negedge clk);

    // core reset alone, with bursts and transfers running and an APB read pending
    fork
      apb_access(1'b0, STATUS, '0);
      begin
        wait (psel && tap_valid === 1'b1);
        core_reset(24, "rst_n alone");
      end
    join
    repeat (60) @(negedge clk);
    apb_access(1'b0, STATUS, '0);
    apb_access(1'b1, CTRL, 32'h1);
    wait_for_transfer(6000);

    // APB reset alone, in the middle of a store read
    apb_access(1'b1, COEF_ADDR, 32'h05);
    fork
      apb_access(1'b0, COEF_DATA, '0);
      begin
        wait (psel && penable);
        apb_reset(6, "presetn alone");
      end
    join
    apb_access(1'b0, COEF_DATA, '0);
    repeat (400) @(negedge clk);

    // both again, together
    fork
      core_reset(30, "both");
      apb_reset(6, "both");
    join
    repeat (60) @(negedge clk);
    apb_access(1'b0, STATUS, '0);

    $display("outputs at start    %s", start_state);
    $display("clk edges checked   %0d", core_checked);
    $display("pclk edges checked  %0d", apb_checked);
    $display("pass-through edges  %0d", pt_checked);
    $display("bursts sent         %0d", bursts);
    $display("tap transfers       %0d", transfers);
    $display("APB accesses        %0d (%0d with PSLVERR)", accesses, errors);
    $display("not judged          pt_out_data, copied through the same stages as pt_out_valid");
    $display("not judged          prdata, read data that pready marks, partly from the store, which has no reset");
    $display("not judged          scan_out, defined in scan shift only (tied low in the RTL, chain ends in the netlist)");
    $display("not judged          tap_addr and tap_value while tap_valid is low");
    $display("RESET_X PASS");
    $finish;
  end

endmodule
