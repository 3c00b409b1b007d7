// ---------------------------------------------------------------------------
// genk_ae_tb.sv : self-checking testbench of the adaptation engine
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module genk_ae_tb;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  localparam int MAX_WORDS  = 32 * 512;
  localparam int POOL_WORDS = 32 * 512;
  localparam int MAX_ITEMS  = 256;
  localparam int MAX_OPS    = 4096;
  localparam int MAX_TAPS   = 8192;
  localparam int MAX_TAGS   = 64;

  logic [159:0] burst_words   [MAX_WORDS];
  logic [159:0] pool_words    [POOL_WORDS];
  logic [127:0] items         [MAX_ITEMS];
  logic [63:0]  script        [MAX_OPS];
  logic [39:0]  taps          [MAX_TAPS];
  logic [27:0]  states_init   [256];
  logic [27:0]  states_final  [256];
  logic [31:0]  metrics_final [8];
  logic [31:0]  counts        [5];

  int n_words = 0;
  int n_items = 0;
  int n_ops   = 0;
  int n_taps  = 0;
  int n_pool  = 0;

  // Script operations
  localparam int OP_END          = 'h00;
  localparam int OP_APB_WR       = 'h01;
  localparam int OP_APB_RD       = 'h02;
  localparam int OP_APB_WR_ERR   = 'h03;
  localparam int OP_APB_RD_ERR   = 'h04;
  localparam int OP_APB_WAIT     = 'h05;
  localparam int OP_STATES_INIT  = 'h06;
  localparam int OP_STATE_RD     = 'h07;
  localparam int OP_EITHER       = 'h08;
  localparam int OP_CHECK_FINAL  = 'h0A;
  localparam int OP_CHECK_IDLE   = 'h0B;
  localparam int OP_PROBE        = 'h0C;
  localparam int OP_EITHER_BEGIN = 'h0D;
  localparam int OP_FIGURES      = 'h0E;
  localparam int OP_PHASE        = 'h10;
  localparam int OP_WAIT_ITEMS   = 'h11;
  localparam int OP_WAIT_BURSTS  = 'h12;
  localparam int OP_WAIT_CYCLES  = 'h13;
  localparam int OP_WAIT_REQ     = 'h14;
  localparam int OP_GO           = 'h15;
  localparam int OP_WAIT_PAUSE   = 'h16;
  localparam int OP_WAIT_TAP     = 'h17;
  localparam int OP_TAP_MODE     = 'h20;
  localparam int OP_TAP_HOLD     = 'h21;
  localparam int OP_WAIT_HELD    = 'h22;
  localparam int OP_CORE_RESET   = 'h30;
  localparam int OP_APB_RESET    = 'h31;
  localparam int OP_BG_APB       = 'h32;
  localparam int OP_BG_WAIT      = 'h33;
  localparam int OP_WATCHDOG     = 'h34;

  // Lane-side items
  localparam int ITEM_BURST    = 0;
  localparam int ITEM_NOANSWER = 1;
  localparam int ITEM_STALL    = 2;
  localparam int ITEM_MIDFIRST = 3;
  localparam int ITEM_PAUSE    = 4;

  localparam int FLAG_WAIT_GO     = 1;
  localparam int FLAG_FOREIGN     = 2;
  localparam int FLAG_OUTSIDE     = 4;
  localparam int FLAG_CONTINUE    = 8;
  localparam int FLAG_WRONG_FIRST = 16;

  localparam int NO_TAG    = 'hFFF;
  localparam int POOL_FLAG = 'h8000;

  // Tap ready modes
  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_LOW      = 2;
  localparam int READY_PERIODIC = 3;
  localparam int READY_RUNS     = 4;

  // Register map
  localparam logic [11:0] CTRL      = 12'h000;
  localparam logic [11:0] STATUS    = 12'h004;
  localparam logic [11:0] COEF_ADDR = 12'h028;
  localparam logic [11:0] COEF_DATA = 12'h02C;
  localparam logic [11:0] METRIC    = 12'h080;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  real  period_ns;
  int   clk_high_ps;
  int   clk_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.903;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps) clk = 1'b1;
      #(clk_high_ps) clk = 1'b0;
    end
  end

  // APB clock at 5 ns, started off any multiple of the core period
  initial begin
    #1700;
    forever #2500 pclk = ~pclk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;
  logic         cap_valid;
  logic         cap_first;
  logic [2:0]   cap_lane;
  logic [159:0] cap_data;
  logic         cap_req;
  logic [2:0]   cap_req_lane;
  logic         tap_valid;
  logic [7:0]   tap_addr;
  logic [9:0]   tap_value;
  logic         tap_ready = 1'b0;
  logic [3:0]   pt_in_valid;
  logic [383:0] pt_in_data;
  logic [3:0]   pt_out_valid;
  logic [383:0] pt_out_data;
  logic [11:0]  paddr   = '0;
  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [31:0]  pwdata  = '0;
  logic [3:0]   pstrb   = '0;
  logic [2:0]   pprot   = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [15:0]  scan_out;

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
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pprot        (pprot),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Common state
  // ---------------------------------------------------------------------------

  // Every variable starts at a set value, because gate-level runs fill the rest at random
  string       test_name      = "";
  int unsigned seed_value     = 1;
  int unsigned random_state   = 32'h2545F491;
  bit          started        = 1'b0;
  longint      watchdog_limit = 400000;
  int          reset_count    = 0;
  bit          quiet          = 1'b0;
  bit          tap_rule_off   = 1'b0;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [159:0] junk_word();
    return {draw(), draw(), draw(), draw(), draw()};
  endfunction

  // Statements after $finish still run in the same time step, so only the first verdict counts
  bit verdict_given = 1'b0;

  function automatic void fail(input string reason);
    if (verdict_given)
      return;
    verdict_given = 1'b1;
    $display("BENCH FAIL %s (cycle %0d, time %0t)", reason, cycle, $time);
    $error("%s", reason);
    $finish;
  endfunction

  always @(posedge clk)
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_limit));

  // ---------------------------------------------------------------------------
  // Pass-through driver and checker
  // ---------------------------------------------------------------------------

  logic [387:0] pt_sent [4];
  int           pt_edges = 0;

  // The bench drives and samples on falling edges, so no value it reads or writes
  // races the design's rising-edge updates in any simulator
  always @(negedge clk) begin
    logic [387:0] next;

    if (pt_edges >= 2 && {pt_out_valid, pt_out_data} !== pt_sent[(pt_edges - 2) % 4])
      fail("pass-through: output differs from the input sampled two edges before");
    for (int i = 0; i < 13; i++)
      next[i * 32 +: 32] = draw();
    pt_sent[pt_edges % 4] = next;
    pt_in_valid = next[387:384];
    pt_in_data  = next[383:0];
    pt_edges++;
  end

  // ---------------------------------------------------------------------------
  // Tap monitor
  // ---------------------------------------------------------------------------

  int     lane_tap   [8][MAX_TAPS];
  int     lane_head  [8];
  int     lane_tail  [8];
  int     tag_count  [8][MAX_TAGS];
  int     finished    = 0;
  int     transfers   = 0;
  bit     monitor_on  = 1'b0;

  int     ready_mode  = READY_HIGH;
  int     ready_param = 0;
  int     ready_run   = 0;
  bit     ready_level = 1'b0;
  bit     hold_armed  = 1'b0;
  bit     hold_active = 1'b0;
  int     hold_lane   = 0;
  int     hold_tag    = 0;
  int     hold_count  = 0;

  bit         pending_before = 1'b0;
  logic [7:0] held_addr      = '0;
  logic [9:0] held_value     = '0;

  longint last_word_cycle [8][MAX_TAGS];
  longint lane_last_tap   [8];
  longint last_tap     = -1;
  longint analysis_max = 0;
  longint round_max    = 0;
  longint latency_max  = 0;

  function automatic void burst_finished(input int lane, input int tag, input bit by_transfer);
    finished++;
    if (!by_transfer)
      return;
    if (last_tap >= 0 && cycle - last_tap > analysis_max)
      analysis_max = cycle - last_tap;
    last_tap = cycle;
    if (lane_last_tap[lane] >= 0 && cycle - lane_last_tap[lane] > round_max)
      round_max = cycle - lane_last_tap[lane];
    lane_last_tap[lane] = cycle;
    if (last_word_cycle[lane][tag] >= 0 && cycle - last_word_cycle[lane][tag] > latency_max)
      latency_max = cycle - last_word_cycle[lane][tag];
  endfunction

  function automatic void tap_transfer();
    int          lane;
    int          tag;
    logic [39:0] entry;

    lane = int'(tap_addr[7:5]);
    if (lane_head[lane] == lane_tail[lane]) begin
      fail($sformatf("tap: unexpected transfer addr %02x value %03x", tap_addr, tap_value));
      return;
    end
    entry = taps[lane_tap[lane][lane_head[lane]]];
    tag = int'(entry[35:24]);
    if (tap_addr !== entry[23:16] || tap_value !== entry[9:0]) begin
      fail($sformatf("tap: lane %0d burst %0d transfer %0d expected addr %02x value %03x, seen addr %02x value %03x",
                     lane, tag, tag_count[lane][tag], entry[23:16], entry[9:0], tap_addr, tap_value));
      return;
    end
    lane_head[lane]++;
    tag_count[lane][tag]++;
    transfers++;
    if (hold_armed && lane == hold_lane && tag == hold_tag && tag_count[lane][tag] == hold_count) begin
      hold_armed  = 1'b0;
      hold_active = 1'b1;
      ready_mode  = READY_LOW;
    end
    if (lane_head[lane] == lane_tail[lane] || taps[lane_tap[lane][lane_head[lane]]][35:24] != entry[35:24])
      burst_finished(lane, tag, 1'b1);
  endfunction

  // Drop the untaken transfers of a burst that a core reset cut short
  function automatic void flush_burst(input int lane, input int tag);
    bit removed = 1'b0;

    while (lane_head[lane] != lane_tail[lane] && int'(taps[lane_tap[lane][lane_head[lane]]][35:24]) == tag) begin
      lane_head[lane]++;
      removed = 1'b1;
    end
    if (removed)
      burst_finished(lane, tag, 1'b0);
  endfunction

  // A transfer decided here completes at the next rising edge
  always @(negedge clk) begin
    if (monitor_on) begin
      if ($isunknown(tap_valid) || $isunknown(cap_req))
        fail("tap_valid or cap_req unknown after reset");
      if (pending_before && !tap_rule_off && (tap_valid !== 1'b1 || tap_addr !== held_addr || tap_value !== held_value))
        fail("tap: word changed or withdrawn before it was taken");
      if (quiet && (tap_valid !== 1'b0 || cap_req !== 1'b0))
        fail("tap_valid or cap_req high during or after a core reset, before the engine was enabled");
    end

    case (ready_mode)
      READY_HIGH:
        ready_level = 1'b1;
      READY_LOW:
        ready_level = 1'b0;
      READY_RANDOM:
        ready_level = (draw() % 256) < ready_param;
      READY_PERIODIC: begin
        ready_run++;
        if (ready_run >= int'(ready_param[15:0]) + int'(ready_param[31:16]))
          ready_run = 0;
        ready_level = ready_run < ready_param[15:0];
      end
      READY_RUNS: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          ready_run   = 1 + int'(draw() % (ready_level ? 32'(ready_param[15:0]) : 32'(ready_param[31:16])));
        end
        ready_run--;
      end
    endcase
    tap_ready = ready_level;
    if (monitor_on && tap_valid === 1'b1 && ready_level)
      tap_transfer();
    pending_before = tap_valid === 1'b1 && !ready_level;
    held_addr      = tap_addr;
    held_value     = tap_value;
  end

  // ---------------------------------------------------------------------------
  // Lane side
  // ---------------------------------------------------------------------------

  int  phase     = 0;
  bit  item_taken [MAX_ITEMS];
  bit  lane_busy = 1'b0;
  bit  req_armed = 1'b0;
  int  go_lane   = -1;
  bit  go        = 1'b0;
  bit  paused    = 1'b0;

  function automatic logic [159:0] item_word(input int burst, input int w);
    if (burst >= POOL_FLAG)
      return pool_words[(burst - POOL_FLAG) * 512 + w];
    return burst_words[burst * 512 + w];
  endfunction

  // Every lane-side step starts at a falling edge and ends at the next one
  task automatic lane_idle();
    cap_valid = 1'b0;
    cap_first = 1'(draw());
    cap_lane  = 3'(draw());
    cap_data  = junk_word();
    @(negedge clk);
    if (cap_req !== 1'b1)
      req_armed = 1'b1;
  endtask

  // Returns the cycle count that the tap monitor gives the sampling edge
  task automatic lane_word(input logic first, input logic [2:0] lane, input logic [159:0] data, output longint sampled);
    cap_valid = 1'b1;
    cap_first = first;
    cap_lane  = lane;
    cap_data  = data;
    sampled   = cycle;
    @(negedge clk);
    if (cap_req !== 1'b1)
      req_armed = 1'b1;
  endtask

  task automatic lane_gap(input int probability, input int longest);
    if (probability != 0 && (draw() % 256) < probability)
      repeat (1 + (draw() % longest))
        lane_idle();
  endtask

  function automatic int next_item(input int lane);
    for (int i = 0; i < n_items; i++)
      if (!item_taken[i] && int'(items[i][123:120]) == lane && int'(items[i][119:116]) == phase)
        return i;
    return -1;
  endfunction

  function automatic bit items_left();
    for (int i = 0; i < n_items; i++)
      if (!item_taken[i] && int'(items[i][119:116]) == phase)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_item(input int index);
    logic [127:0] item;
    int           kind;
    logic [2:0]   lane;
    int           flags;
    int           tag;
    int           burst;
    int           delay;
    int           gap_probability;
    int           gap_longest;
    int           k;
    int           m;
    int           stall;
    int           mark;
    longint       sampled;

    item            = items[index];
    kind            = int'(item[127:124]);
    lane            = item[122:120];
    flags           = int'(item[115:108]);
    tag             = int'(item[107:96]);
    burst           = int'(item[95:80]);
    delay           = int'(item[79:64]);
    gap_probability = int'(item[63:56]);
    gap_longest     = int'(item[55:48]);
    k               = int'(item[47:32]);
    m               = int'(item[31:16]);
    stall           = int'(item[15:0]);
    mark            = reset_count;

    // A first word of another lane answers nothing
    if ((flags & FLAG_WRONG_FIRST) != 0)
      lane_word(1'b1, lane + 3'd1, junk_word(), sampled);
    repeat (delay)
      lane_idle();
    if ((flags & FLAG_WAIT_GO) != 0) begin
      go_lane = int'(lane);
      while (!go)
        lane_idle();
      go      = 1'b0;
      go_lane = -1;
    end

    case (kind)
      ITEM_NOANSWER: ;

      ITEM_STALL: begin
        for (int w = 0; w < k; w++) begin
          if (w > 0)
            lane_gap(gap_probability, gap_longest);
          lane_word(w == 0, lane, item_word(burst, w), sampled);
        end
        repeat (stall)
          lane_idle();
        for (int w = k; w < k + m; w++)
          lane_word(1'b0, lane, item_word(burst, w), sampled);
      end

      ITEM_MIDFIRST: begin
        for (int w = 0; w < k; w++)
          lane_word(w == 0, lane, item_word(burst, w), sampled);
        lane_word(1'b1, lane, item_word(burst, 0), sampled);
      end

      ITEM_BURST, ITEM_PAUSE: begin
        for (int w = 0; w < 512; w++) begin
          if (w > 0)
            lane_gap(gap_probability, gap_longest);
          if (kind == ITEM_PAUSE && w == k) begin
            paused = 1'b1;
            while (!go && reset_count == mark)
              lane_idle();
            paused = 1'b0;
            if (go) begin
              go = 1'b0;
            end else if ((flags & FLAG_CONTINUE) != 0) begin
              // The lane side does not see the reset and finishes its burst
              for (int rest = w; rest < 512; rest++) begin
                lane_word(1'b0, lane, item_word(burst, rest), sampled);
                lane_idle();
              end
              return;
            end else begin
              return;
            end
          end
          if (reset_count != mark)
            return;
          lane_word(w == 0, lane, item_word(burst, w), sampled);
          if ((flags & FLAG_FOREIGN) != 0 && w == k)
            lane_word(1'b0, lane ^ 3'd4, junk_word(), sampled);
        end
        if (tag != NO_TAG)
          last_word_cycle[lane][tag] = sampled;
        if ((flags & FLAG_OUTSIDE) != 0) begin
          repeat (m)
            lane_word(1'b0, lane, junk_word(), sampled);
          lane_word(1'b1, lane, junk_word(), sampled);
        end
      end
    endcase
  endtask

  initial begin : lane_side
    int index;

    cap_valid = 1'b0;
    cap_first = 1'b0;
    cap_lane  = 3'd0;
    cap_data  = '0;
    wait (started);
    @(negedge clk);
    forever begin
      if (cap_req !== 1'b1)
        req_armed = 1'b1;
      index = -1;
      if (rst_n === 1'b1 && cap_req === 1'b1 && req_armed) begin
        req_armed = 1'b0;
        index     = next_item(int'(cap_req_lane));
      end
      if (index < 0) begin
        lane_idle();
        continue;
      end
      item_taken[index] = 1'b1;
      lane_busy = 1'b1;
      run_item(index);
      lane_busy = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // Longest access: the store wait of 2,048 cycles and the handshake
  localparam int APB_LIMIT = 4000;

  bit          apb_busy          = 1'b0;
  longint      apb_cycles        = 0;
  int          presetn_low_edges = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                            output bit aborted);
    longint start;

    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    aborted  = 1'b0;
    rdata    = '0;
    err      = 1'b0;

    // Setup phase
    @(negedge pclk);
    start   = cycle;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? data : draw();
    pstrb   = write ? strb : 4'h0;
    pprot   = 3'(draw());

    // Access phase; PREADY seen here completes it at the next rising edge
    @(negedge pclk or negedge presetn);
    penable = 1'b1;
    forever begin
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1)
        break;
      if (cycle - start > longint'(APB_LIMIT))
        fail($sformatf("apb: %s of 0x%03x not completed after %0d clk cycles", write ? "write" : "read", addr, APB_LIMIT));
      @(negedge pclk or negedge presetn);
    end
    if (!aborted) begin
      rdata = prdata;
      err   = pslverr;
      if ($isunknown(prdata) || $isunknown(pslverr))
        fail($sformatf("apb: unknown PRDATA or PSLVERR at 0x%03x", addr));
      if ((write || err) && prdata !== 32'h0)
        fail($sformatf("apb: PRDATA %08x not 0 on a %s at 0x%03x", prdata, err ? "failed access" : "write", addr));
      @(negedge pclk);
    end
    psel       = 1'b0;
    penable    = 1'b0;
    apb_cycles = cycle - start;
    apb_busy   = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit expect_err);
    logic [31:0] rdata;
    logic        err;
    bit          aborted;

    apb_access(1'b1, addr, data, strb, rdata, err, aborted);
    if (aborted)
      fail($sformatf("apb: write to 0x%03x aborted", addr));
    if (err !== expect_err)
      fail($sformatf("apb: write of %08x to 0x%03x ended with PSLVERR %b, expected %b", data, addr, err, expect_err));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_err);
    logic err;
    bit   aborted;

    apb_access(1'b0, addr, 32'h0, 4'h0, rdata, err, aborted);
    if (aborted)
      fail($sformatf("apb: read of 0x%03x aborted", addr));
    if (err !== expect_err)
      fail($sformatf("apb: read of 0x%03x ended with PSLVERR %b, expected %b", addr, err, expect_err));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;

    apb_read(addr, rdata, 1'b0);
    if (rdata !== expected)
      fail($sformatf("%s: read %08x at 0x%03x, expected %08x", what, rdata, addr, expected));
  endtask

  task automatic state_read(input logic [7:0] addr, output logic [31:0] value);
    apb_write(COEF_ADDR, {24'h0, addr}, 4'hF, 1'b0);
    apb_read(COEF_DATA, value, 1'b0);
  endtask

  // PREADY only completes an access, and every output rests during an APB reset
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      presetn_low_edges++;
      if (presetn_low_edges > 3 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0))
        fail("apb: PREADY, PSLVERR or PRDATA not 0 during an APB reset");
    end else begin
      presetn_low_edges = 0;
      if (started && pready === 1'b1 && !(psel && penable))
        fail("apb: PREADY high outside an access phase");
    end
  end

  // Background access
  bit          bg_done    = 1'b0;
  logic [31:0] bg_rdata   = '0;
  logic        bg_err     = 1'b0;
  bit          bg_aborted = 1'b0;

  task automatic background_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    bg_done = 1'b0;
    fork
      begin
        apb_access(write, addr, data, 4'hF, bg_rdata, bg_err, bg_aborted);
        bg_done = 1'b1;
      end
    join_none
    // Let the access take the bus before the script goes on
    while (!apb_busy)
      @(negedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset(input int flags, input int flush_lane, input int flush_tag, input int duration_ps);
    @(posedge clk);
    if ((flags & 1) != 0)
      #(clk_low_ps + clk_high_ps - 50);
    else
      #(clk_high_ps / 2);
    rst_n        = 1'b0;
    tap_rule_off = 1'b1;
    reset_count++;
    // Six edges cover the reset synchronizer; from then on tap_valid and cap_req
    // must stay low, and tap_ready rises only afterwards, so a pending word that
    // was not withdrawn would show up as a transfer
    fork
      begin
        repeat (6)
          @(posedge clk);
        if (flush_lane < 8)
          flush_burst(flush_lane, flush_tag);
        quiet = 1'b1;
        repeat (2)
          @(posedge clk);
        if ((flags & 2) != 0) begin
          hold_armed  = 1'b0;
          hold_active = 1'b0;
          ready_mode  = READY_HIGH;
        end
      end
    join_none
    #(duration_ps);
    rst_n = 1'b1;
  endtask

  // presetn rises just after a falling edge, so the next access has its setup
  // phase in the first full pclk cycle after the rise
  task automatic apb_reset(input int duration_ps);
    @(negedge pclk);
    #1000;
    presetn = 1'b0;
    #(duration_ps);
    @(negedge pclk);
    #100;
    presetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------

  task automatic load_case();
    string folder;

    folder = {"tests/cases/", test_name, "/"};
    counts[0] = 'x;
    $readmemh({folder, "counts.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[3]))
      fail({"no case files in ", folder});
    n_words = int'(counts[0]);
    n_items = int'(counts[1]);
    n_ops   = int'(counts[2]);
    n_taps  = int'(counts[3]);
    n_pool  = int'(counts[4]);
    if (n_words > MAX_WORDS || n_items > MAX_ITEMS || n_ops > MAX_OPS || n_taps > MAX_TAPS || n_pool > POOL_WORDS)
      fail("case larger than the testbench arrays");
    if (n_words > 0)
      $readmemh({folder, "bursts.hex"}, burst_words, 0, n_words - 1);
    $readmemh("tests/cases/pool/bursts.hex", pool_words, 0, n_pool - 1);
    $readmemh({folder, "items.hex"}, items, 0, n_items - 1);
    $readmemh({folder, "script.hex"}, script, 0, n_ops - 1);
    $readmemh({folder, "taps.hex"}, taps, 0, n_taps - 1);
    $readmemh({folder, "states_init.hex"}, states_init);
    $readmemh({folder, "states_final.hex"}, states_final);
    $readmemh({folder, "metrics_final.hex"}, metrics_final);

    for (int lane = 0; lane < 8; lane++) begin
      lane_head[lane]     = 0;
      lane_tail[lane]     = 0;
      lane_last_tap[lane] = -1;
      for (int tag = 0; tag < MAX_TAGS; tag++) begin
        tag_count[lane][tag]       = 0;
        last_word_cycle[lane][tag] = -1;
      end
    end
    for (int i = 0; i < MAX_ITEMS; i++)
      item_taken[i] = 1'b0;
    for (int i = 0; i < n_taps; i++) begin
      int lane;
      lane = int'(taps[i][39:36]);
      if (lane > 7 || int'(taps[i][35:24]) >= MAX_TAGS)
        fail("bad entry in taps.hex");
      lane_tap[lane][lane_tail[lane]] = i;
      lane_tail[lane]++;
    end
  endtask

  task automatic check_final();
    logic [31:0] value;
    logic [31:0] expected;

    for (int addr = 0; addr < 256; addr++) begin
      if (states_final[addr][24] !== 1'b1)
        continue;
      state_read(8'(addr), value);
      expected = {{8{states_final[addr][23]}}, states_final[addr][23:0]};
      if (value !== expected)
        fail($sformatf("final state lane %0d index %0d: read %08x, expected %08x", addr / 32, addr % 32, value, expected));
    end
    for (int lane = 0; lane < 8; lane++)
      apb_check(METRIC + 12'(4 * lane), metrics_final[lane], $sformatf("final metric lane %0d", lane));
    for (int lane = 0; lane < 8; lane++)
      if (lane_head[lane] != lane_tail[lane])
        fail($sformatf("tap: lane %0d still expects %0d transfers", lane, lane_tail[lane] - lane_head[lane]));
  endtask

  task automatic probe(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        err;
    bit          aborted;
    int          tries;

    // Accesses end with PSLVERR until the APB side sees the core out of reset
    for (tries = 0; tries < 200; tries++) begin
      apb_access(1'b0, addr, 32'h0, 4'h0, rdata, err, aborted);
      if (aborted)
        fail("apb: probe aborted");
      if (!err)
        break;
    end
    if (tries == 200)
      fail($sformatf("apb: 0x%03x still ends with PSLVERR 200 accesses after the reset", addr));
    if (rdata !== expected)
      fail($sformatf("first access after reset: read %08x at 0x%03x, expected %08x", rdata, addr, expected));
  endtask

  task automatic wait_clk(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic run_script();
    logic [63:0] word;
    int          code;
    int          flags;
    logic [15:0] a;
    logic [31:0] d;
    logic [31:0] value;
    logic [31:0] other;
    bit          old_seen;

    for (int pc = 0; pc < n_ops; pc++) begin
      word  = script[pc];
      code  = int'(word[63:56]);
      flags = int'(word[55:48]);
      a     = word[47:32];
      d     = word[31:0];
      case (code)
        OP_END: begin
          if (verdict_given)
            return;
          verdict_given = 1'b1;
          $display("transfers %0d, bursts finished %0d, cycles %0d", transfers, finished, cycle);
          $display("BENCH PASS");
          $finish;
          return;
        end

        OP_WATCHDOG:
          watchdog_limit = cycle + longint'(d);

        OP_APB_WR: begin
          // The quiet check ends when software enables the engine again
          if (a[11:2] == CTRL[11:2] && d[0]) begin
            quiet        = 1'b0;
            tap_rule_off = 1'b0;
          end
          apb_write(a[11:0], d, 4'(flags), 1'b0);
        end

        OP_APB_RD:
          apb_check(a[11:0], d, "register");

        OP_APB_WR_ERR:
          apb_write(a[11:0], d, 4'(flags), 1'b1);

        OP_APB_RD_ERR: begin
          apb_read(a[11:0], value, 1'b1);
        end

        OP_APB_WAIT:
          if (apb_cycles < longint'(d[15:0]) || apb_cycles > longint'(d[31:16]))
            fail($sformatf("apb: last access took %0d clk cycles, expected %0d to %0d", apb_cycles, d[15:0], d[31:16]));

        OP_STATES_INIT:
          for (int addr = 0; addr < 256; addr++)
            if (d[addr / 32] && states_init[addr][24] === 1'b1) begin
              apb_write(COEF_ADDR, addr, 4'hF, 1'b0);
              apb_write(COEF_DATA, {8'h0, states_init[addr][23:0]}, 4'hF, 1'b0);
            end

        OP_STATE_RD: begin
          state_read(a[7:0], value);
          if (value !== d)
            fail($sformatf("state lane %0d index %0d: read %08x, expected %08x", a[7:5], a[4:0], value, d));
        end

        OP_EITHER_BEGIN:
          old_seen = 1'b0;

        OP_EITHER: begin
          pc++;
          other = script[pc][31:0];
          state_read(a[7:0], value);
          if (value === other && other !== d) begin
            if (old_seen)
              fail($sformatf("interrupted update: lane %0d index %0d is new after an old one", a[7:5], a[4:0]));
          end else if (value === d) begin
            old_seen = old_seen || other !== d;
          end else begin
            fail($sformatf("interrupted update: lane %0d index %0d read %08x, expected old %08x or new %08x",
                           a[7:5], a[4:0], value, d, other));
          end
        end

        OP_CHECK_FINAL:
          check_final();

        OP_CHECK_IDLE: begin
          apb_read(STATUS, value, 1'b0);
          if (value[3:0] !== 4'h0 || value[31:7] !== '0)
            fail($sformatf("STATUS %08x at the end, expected idle", value));
        end

        OP_PROBE:
          probe(a[11:0], d);

        OP_FIGURES: begin
          $display("FIGURE analysis_cycles %0d", analysis_max);
          $display("FIGURE round_cycles %0d", round_max);
          $display("FIGURE latency_cycles %0d", latency_max);
        end

        OP_PHASE:
          phase = int'(d);

        OP_WAIT_ITEMS:
          while (items_left() || lane_busy)
            wait_clk(1);

        OP_WAIT_BURSTS:
          while (finished < int'(d))
            wait_clk(1);

        OP_WAIT_CYCLES:
          wait_clk(int'(d));

        OP_WAIT_REQ:
          while (go_lane != int'(a))
            wait_clk(1);

        OP_GO:
          go = 1'b1;

        OP_WAIT_PAUSE:
          while (!paused)
            wait_clk(1);

        OP_WAIT_TAP:
          while (tag_count[int'(a[15:12])][int'(a[11:0])] < int'(d))
            wait_clk(1);

        OP_TAP_MODE: begin
          hold_armed  = 1'b0;
          hold_active = 1'b0;
          ready_param = int'(d);
          ready_run   = 0;
          ready_mode  = flags;
        end

        OP_TAP_HOLD: begin
          if (tag_count[int'(a[15:12])][int'(a[11:0])] >= int'(d))
            fail($sformatf("tap: hold point lane %0d burst %0d transfer %0d already passed", a[15:12], a[11:0], d));
          hold_lane   = int'(a[15:12]);
          hold_tag    = int'(a[11:0]);
          hold_count  = int'(d);
          hold_active = 1'b0;
          hold_armed  = 1'b1;
        end

        OP_WAIT_HELD:
          while (!(hold_active && tap_valid === 1'b1))
            wait_clk(1);

        OP_CORE_RESET:
          core_reset(flags, int'(a[15:12]), int'(a[11:0]), int'(d));

        OP_APB_RESET:
          apb_reset(int'(d));

        OP_BG_APB:
          background_access(flags[0], a[11:0], d);

        OP_BG_WAIT: begin
          while (!bg_done)
            wait_clk(1);
          if ((flags & 2) != 0) begin
            if (!bg_aborted)
              fail("apb: access in flight at the APB reset was not abandoned");
          end else begin
            if (bg_aborted)
              fail("apb: background access aborted");
            if (bg_err !== flags[0])
              fail($sformatf("apb: background access ended with PSLVERR %b, expected %b", bg_err, flags[0]));
            if (!flags[0] && bg_rdata !== d)
              fail($sformatf("apb: background read %08x, expected %08x", bg_rdata, d));
          end
        end

        default:
          fail($sformatf("script: unknown operation %02x at %0d", code, pc));
      endcase
    end
    fail("script ended without END");
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    random_state = 32'h9E3779B9 ^ (seed_value * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    load_case();
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed_value, clk_low_ps + clk_high_ps);

    // Both resets at power-up, with a few idle cycles before the first access
    repeat (24)
      @(posedge clk);
    repeat (2)
      @(posedge pclk);
    #1100;
    rst_n = 1'b1;
    @(negedge pclk);
    #100;
    presetn = 1'b1;
    started = 1'b1;
    repeat (4)
      @(negedge pclk);
    probe(STATUS, 32'h0);
    monitor_on = 1'b1;
    run_script();
  end

endmodule
