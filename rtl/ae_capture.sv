// ---------------------------------------------------------------------------
// ae_capture.sv : capture port, burst framing and half allocation
// ---------------------------------------------------------------------------

module ae_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // capture port
  input  logic         cap_valid,
  input  logic         cap_first,
  input  logic [2:0]   cap_lane,
  input  logic [159:0] cap_data,
  output logic         cap_req,
  output logic [2:0]   cap_req_lane,

  // configuration
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_schedule,
  input  logic [10:0]  cfg_req_lead,
  input  logic [15:0]  cfg_timeout,

  // reader
  input  logic [10:0]  rd_beats_left,
  input  logic         rd_idle,
  output logic [1:0]   half_ready,
  output logic [19:0]  half_words,
  output logic [5:0]   half_lane,
  output logic [1:0]   abort_half,
  input  logic [1:0]   half_release,

  // bank writes
  output logic         wr_en,
  output logic         wr_half,
  output logic [8:0]   wr_word,
  output logic [127:0] wr_samples,
  output logic [31:0]  wr_decisions,

  // events and status
  output logic         ev_drop_word,
  output logic         ev_drop_burst,
  output logic         ev_req_timeout,
  output logic         st_req_pending,
  output logic         st_burst_open,
  output logic [2:0]   st_req_lane
);

  // port registers
  logic         port_valid_q;
  logic         port_first_q;
  logic [2:0]   port_lane_q;
  logic [159:0] port_data_q;
  logic         req_seen_q;

  // request
  logic         req_q;
  logic [2:0]   req_lane_q;
  logic         req_any_q;
  logic         req_expired_q;
  logic [15:0]  timer_q;

  // open burst and halves
  logic         open_q;
  logic         open_half_q;
  logic [2:0]   open_lane_q;
  logic         alloc_q;

  // bank write
  logic         wr_en_q;
  logic         wr_half_q;
  logic [8:0]   wr_word_q;
  logic [127:0] wr_samples_q;
  logic [31:0]  wr_decisions_q;

  // events
  logic         drop_word_q;
  logic         drop_burst_q;
  logic         req_timeout_q;

  logic         take_first;
  logic         take_next;
  logic         accept;
  logic         close;
  logic         abort;
  logic         timer_hit;
  logic [9:0]   open_words;
  logic         target_half;
  logic [8:0]   target_word;
  logic         lead_ok;
  logic         raise;
  logic         drop_req;
  logic [2:0]   search_base;
  logic [2:0]   next_lane;
  logic [127:0] port_samples;
  logic [31:0]  port_decisions;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  // cap_req is sampled with the word, so acceptance sees what the lane saw
  always_ff @(posedge clk) begin
    port_valid_q <= cap_valid && !rst;
    port_first_q <= cap_first;
    port_lane_q  <= cap_lane;
    port_data_q  <= cap_data;
    req_seen_q   <= req_q;
  end

  // ===========================================================================
  // Accepted-word rule
  // ===========================================================================

  assign open_words = open_half_q ? half_words[19:10] : half_words[9:0];

  assign take_first = port_valid_q && port_first_q && req_seen_q
                   && (port_lane_q == req_lane_q) && !open_q;
  assign take_next  = port_valid_q && !port_first_q && open_q
                   && (port_lane_q == open_lane_q);
  assign accept     = take_first || take_next;
  assign close      = take_next && (open_words == 10'd511);

  // A cap_first inside a burst, or a stall of TIMEOUT cycles, drops the burst
  assign abort = open_q && !accept && ((port_valid_q && port_first_q) || timer_hit);

  assign target_half = take_first ? alloc_q : open_half_q;
  assign target_word = take_first ? 9'd0 : open_words[8:0];

  // ===========================================================================
  // Request and stall timer
  // ===========================================================================

  // One down-counter serves both, since a request and an open burst never
  // overlap; it loads TIMEOUT-1, so a TIMEOUT of 0 gives 65,536 cycles
  assign timer_hit = (timer_q == 16'd0);

  assign lead_ok = rd_idle || (rd_beats_left <= cfg_req_lead);

  assign raise = cfg_enable && (cfg_schedule != 8'd0) && !req_q && !open_q
              && !take_first && !half_ready[alloc_q] && lead_ok;

  assign drop_req = req_q && !take_first && (timer_hit || !cfg_enable);

  logic timer_clk;

  ae_clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (rst || req_q || open_q || raise || take_first),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst) begin
      timer_q <= 16'd0;
    end else if (raise || accept) begin
      timer_q <= cfg_timeout - 16'd1;
    end else begin
      timer_q <= timer_q - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else if (raise) begin
      req_q <= 1'b1;
    end else if (take_first || drop_req) begin
      req_q <= 1'b0;
    end
  end

  // The word sampled at the dropping edge still saw cap_req high, so the
  // time-out only counts if that word does not open the burst
  always_ff @(posedge clk) begin
    if (rst) begin
      req_expired_q <= 1'b0;
    end else begin
      req_expired_q <= req_q && !take_first && timer_hit;
    end
  end

  // round robin from the lane after the last request, lane 0 after reset:
  // the lowest enabled lane at or above the base, else the lowest enabled
  assign search_base = req_any_q ? (req_lane_q + 3'd1) : 3'd0;

  always_comb begin
    next_lane = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (cfg_schedule[c]) begin
        next_lane = 3'(c);
      end
    end
    for (int c = 7; c >= 0; c--) begin
      if (cfg_schedule[c] && (3'(c) >= search_base)) begin
        next_lane = 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_lane_q <= 3'd0;
      req_any_q  <= 1'b0;
    end else if (raise) begin
      req_lane_q <= next_lane;
      req_any_q  <= 1'b1;
    end
  end

  // ===========================================================================
  // Open burst
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
    end else if (take_first) begin
      open_q <= 1'b1;
    end else if (close || abort) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_half_q <= 1'b0;
    end else if (take_first) begin
      open_half_q <= alloc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      open_lane_q <= port_lane_q;
    end
  end

  // The allocation pointer moves only on a full burst, so an aborted half is
  // filled again next and the reader keeps the same order
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= 1'b0;
    end else if (close) begin
      alloc_q <= !alloc_q;
    end
  end

  // ===========================================================================
  // Halves
  // ===========================================================================

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       ready_q;
    logic [9:0] words_q;
    logic [2:0] lane_q;
    logic       abort_q;
    logic       write_here;
    logic       abort_here;
    logic       half_clk;

    assign write_here = accept && (target_half == 1'(h));
    assign abort_here = abort && (open_half_q == 1'(h));

    always_ff @(posedge clk) begin
      if (rst || abort_here || half_release[h]) begin
        ready_q <= 1'b0;
      end else if (take_first && (alloc_q == 1'(h))) begin
        ready_q <= 1'b1;
      end
    end

    ae_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (rst || write_here || abort_here || half_release[h]),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    // the count of the open half increments in parallel with the accept
    always_ff @(posedge half_clk) begin
      if (rst || abort_here || half_release[h]) begin
        words_q <= 10'd0;
      end else if (take_first) begin
        words_q <= 10'd1;
      end else begin
        words_q <= words_q + 10'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (take_first && (alloc_q == 1'(h))) begin
        lane_q <= port_lane_q;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        abort_q <= 1'b0;
      end else begin
        abort_q <= abort_here;
      end
    end

    assign half_ready[h]          = ready_q;
    assign half_words[10*h +: 10] = words_q;
    assign half_lane[3*h +: 3]    = lane_q;
    assign abort_half[h]          = abort_q;
  end

  // ===========================================================================
  // Bank write
  // ===========================================================================

  // symbol i: sample bits 10i+7:10i, decision bits 10i+9:10i+8
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      port_samples[8*i +: 8]   = port_data_q[10*i +: 8];
      port_decisions[2*i +: 2] = port_data_q[10*i + 8 +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= accept;
    end
  end

  logic write_clk;

  ae_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_half_q      <= target_half;
    wr_word_q      <= target_word;
    wr_samples_q   <= port_samples;
    wr_decisions_q <= port_decisions;
  end

  // ===========================================================================
  // Events
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_word_q   <= 1'b0;
      drop_burst_q  <= 1'b0;
      req_timeout_q <= 1'b0;
    end else begin
      drop_word_q   <= port_valid_q && !accept;
      drop_burst_q  <= abort;
      req_timeout_q <= req_expired_q && !take_first;
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign cap_req        = req_q;
  assign cap_req_lane   = req_lane_q;

  assign wr_en          = wr_en_q;
  assign wr_half        = wr_half_q;
  assign wr_word        = wr_word_q;
  assign wr_samples     = wr_samples_q;
  assign wr_decisions   = wr_decisions_q;

  assign ev_drop_word   = drop_word_q;
  assign ev_drop_burst  = drop_burst_q;
  assign ev_req_timeout = req_timeout_q;
  assign st_req_pending = req_q;
  assign st_burst_open  = open_q;
  assign st_req_lane    = req_lane_q;

endmodule
