// ---------------------------------------------------------------------------
// ae_reader.sv : streaming bank reader and symbol window
// ---------------------------------------------------------------------------

module ae_reader #(
  parameter int LAGS = 31
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // capture writer
  input  logic [1:0]            half_ready,
  input  logic [19:0]           half_words,
  input  logic [5:0]            half_lane,
  input  logic [1:0]            abort_half,
  output logic [1:0]            half_release,
  output logic [10:0]           rd_beats_left,
  output logic                  rd_idle,
  input  logic                  wr_en,
  input  logic                  wr_half,
  input  logic [8:0]            wr_word,
  input  logic [127:0]          wr_samples,
  input  logic [31:0]           wr_decisions,

  // sample and decision banks
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [4*8-1:0]        bank_addr,
  output logic [4*128-1:0]      bank_wsamples,
  output logic [4*32-1:0]       bank_wdecisions,
  input  logic [4*128-1:0]      bank_rsamples,
  input  logic [4*32-1:0]       bank_rdecisions,

  // h fetch
  output logic                  hf_req,
  output logic [2:0]            hf_lane,
  input  logic                  hf_done,
  input  logic [29:0]           hf_h,

  // snapshot slot
  input  logic                  snap_free,
  input  logic                  cols_loaded,
  output logic                  uncopied,
  output logic [2:0]            uncopied_lane,

  output logic                  st_reader_busy,

  // beat stream
  output logic                  win_valid,
  output logic                  win_first,
  output logic                  win_last,
  output logic                  win_abort,
  output logic [2:0]            win_lane,
  output logic [29:0]           win_h,
  output logic [3*(LAGS+7)-1:0] win_dec,
  output logic [8*10-1:0]       win_z
);

  localparam int WIN     = LAGS + 7;
  localparam int HISTORY = LAGS - 5;

  // read requests
  logic         rq_half_q;
  logic [8:0]   rq_word_q;

  // word slots, slot s holds the words w with w[1:0] = s
  logic [3:0]   slot_busy_q;
  logic [3:0]   slot_valid_q;
  logic [3:0]   slot_half_q;
  logic [3:0]   read1_q;
  logic [3:0]   read2_q;
  logic [159:0] slot_word [4];

  // bank ports
  logic [3:0]   bank_ce_q;
  logic [3:0]   bank_we_q;

  // beats
  logic         cur_half_q;
  logic         streaming_q;
  logic [9:0]   beat_q;
  logic [1:0]   release_q;

  // h fetch and snapshot
  logic         fetching_q;
  logic         discard_q;
  logic         h_ready_q;
  logic [29:0]  h_next_q;
  logic [2:0]   hf_lane_q;
  logic         uncopied_q;
  logic [2:0]   uncopied_lane_q;

  // window
  logic         win_valid_q;
  logic         win_first_q;
  logic         win_last_q;
  logic         win_abort_q;
  logic [2:0]   win_lane_q;
  logic [29:0]  win_h_q;
  logic [2:0]   win_dec_q [WIN];
  logic [7:0]   win_z_q [10];

  logic [3:0]   write_bank;
  logic [3:0]   read_bank;
  logic [1:0]   rq_slot;
  logic [9:0]   rq_limit;
  logic         rq_go;
  logic [3:0]   flush;
  logic [3:0]   land;
  logic [3:0]   release_slot;
  logic [159:0] read_bus;

  logic         first;
  logic         odd;
  logic         last_beat;
  logic [1:0]   a_slot;
  logic [1:0]   b_slot;
  logic         abort_cur;
  logic         b_ready;
  logic         start_ok;
  logic         issue;
  logic [2:0]   cur_lane;

  logic         fetch_half;
  logic [2:0]   fetch_lane;
  logic         fetch_abort;
  logic         fetch_start;
  logic         fetch_take;

  logic [3:0]   sel_even;
  logic [3:0]   sel_odd_a;
  logic [3:0]   sel_odd_b;
  logic [1:0]   new_code [8];
  logic [7:0]   new_z [8];
  logic [2:0]   dec_next [WIN];
  logic [7:0]   z_next [10];

  // ===========================================================================
  // Read requests
  // ===========================================================================

  // Words are requested in stream order, each only once its slot is free,
  // so a landing word never overwrites one still in use
  assign rq_slot    = rq_word_q[1:0];
  assign rq_limit   = rq_half_q ? half_words[19:10] : half_words[9:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bank[b] = wr_en && (wr_word[1:0] == 2'(b));
    end
  end

  // The capture port cannot stall, so a write takes the bank and the read
  // waits one cycle
  assign rq_go = ({1'b0, rq_word_q} < rq_limit)
              && !slot_busy_q[rq_slot] && !write_bank[rq_slot];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_bank[b] = rq_go && (rq_slot == 2'(b));
    end
  end

  logic rq_clk;

  ae_clock_gate u_rq_gate (
    .clk         (clk),
    .enable      (rst || rq_go || abort_half[rq_half_q]),
    .test_enable (scan_en),
    .gated_clk   (rq_clk)
  );

  always_ff @(posedge rq_clk) begin
    if (rst) begin
      rq_half_q <= 1'b0;
      rq_word_q <= 9'd0;
    end else if (abort_half[rq_half_q]) begin
      rq_word_q <= 9'd0;
    end else if (rq_word_q == 9'd511) begin
      rq_half_q <= !rq_half_q;
      rq_word_q <= 9'd0;
    end else begin
      rq_word_q <= rq_word_q + 9'd1;
    end
  end

  // ===========================================================================
  // Bank ports
  // ===========================================================================

  for (genvar b = 0; b < 4; b++) begin : g_port
    logic [7:0]   addr_q;
    logic [127:0] wsamples_q;
    logic [31:0]  wdecisions_q;
    logic         addr_clk;
    logic         wdata_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
      end else begin
        bank_ce_q[b] <= write_bank[b] || read_bank[b];
        bank_we_q[b] <= write_bank[b];
      end
    end

    ae_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (write_bank[b] || read_bank[b]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      if (write_bank[b]) begin
        addr_q <= {wr_half, wr_word[8:2]};
      end else begin
        addr_q <= {rq_half_q, rq_word_q[8:2]};
      end
    end

    ae_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_bank[b]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wsamples_q   <= wr_samples;
      wdecisions_q <= wr_decisions;
    end

    assign bank_addr[8*b +: 8]         = addr_q;
    assign bank_wsamples[128*b +: 128] = wsamples_q;
    assign bank_wdecisions[32*b +: 32] = wdecisions_q;
  end

  assign bank_ce = bank_ce_q;
  assign bank_we = bank_we_q;

  // ===========================================================================
  // Read data and word slots
  // ===========================================================================

  // AND-OR select of the bank that was read, one bank a cycle at most
  always_comb begin
    read_bus = '0;
    for (int b = 0; b < 4; b++) begin
      read_bus = read_bus | ({160{read2_q[b]}}
               & {bank_rdecisions[32*b +: 32], bank_rsamples[128*b +: 128]});
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [159:0] word_q;
    logic         slot_clk;

    // Words of an aborted half are dropped, and their reads still in flight
    // land nowhere
    assign flush[s]        = slot_busy_q[s] && abort_half[slot_half_q[s]];
    assign land[s]         = read2_q[s] && !flush[s];
    assign release_slot[s] = issue && odd && (a_slot == 2'(s));

    always_ff @(posedge clk) begin
      if (rst || flush[s] || release_slot[s]) begin
        slot_busy_q[s] <= 1'b0;
      end else if (read_bank[s]) begin
        slot_busy_q[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush[s] || release_slot[s]) begin
        slot_valid_q[s] <= 1'b0;
      end else if (land[s]) begin
        slot_valid_q[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (read_bank[s]) begin
        slot_half_q[s] <= rq_half_q;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read1_q[s] <= 1'b0;
        read2_q[s] <= 1'b0;
      end else begin
        read1_q[s] <= read_bank[s];
        read2_q[s] <= read1_q[s] && !flush[s];
      end
    end

    ae_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (land[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= read_bus;
    end

    assign slot_word[s] = word_q;
  end

  // ===========================================================================
  // Beat issue
  // ===========================================================================

  // Beat 2k takes word k, beat 2k+1 words k and k+1, so one word look-ahead
  // covers symbols up to 8b+11
  assign first     = !streaming_q;
  assign odd       = beat_q[0];
  assign last_beat = (beat_q == 10'd1023);
  assign a_slot    = beat_q[2:1];
  assign b_slot    = beat_q[2:1] + 2'd1;
  assign abort_cur = abort_half[cur_half_q];
  assign cur_lane  = cur_half_q ? half_lane[5:3] : half_lane[2:0];

  assign b_ready  = !odd || last_beat || slot_valid_q[b_slot];
  assign start_ok = h_ready_q && slot_valid_q[0] && (!uncopied_q || snap_free);
  assign issue    = !abort_cur && (streaming_q ? b_ready : start_ok);

  logic beat_clk;

  ae_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst || abort_cur || issue),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst || abort_cur) begin
      beat_q <= 10'd0;
    end else begin
      beat_q <= beat_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort_cur) begin
      streaming_q <= 1'b0;
    end else if (issue) begin
      streaming_q <= !last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_half_q <= 1'b0;
    end else if (issue && last_beat) begin
      cur_half_q <= !cur_half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= 2'b00;
    end else begin
      release_q[0] <= issue && last_beat && !cur_half_q;
      release_q[1] <= issue && last_beat && cur_half_q;
    end
  end

  // ===========================================================================
  // h fetch
  // ===========================================================================

  // The next burst's h is fetched while the current one streams, unless it
  // is the same lane, whose states change with the current burst's update
  assign fetch_half  = streaming_q ? !cur_half_q : cur_half_q;
  assign fetch_lane  = fetch_half ? half_lane[5:3] : half_lane[2:0];
  assign fetch_abort = abort_half[fetch_half];
  assign fetch_start = !fetching_q && !h_ready_q && half_ready[fetch_half]
                    && !fetch_abort && !(streaming_q && (fetch_lane == win_lane_q));
  assign fetch_take  = fetching_q && hf_done && !discard_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching_q <= 1'b0;
    end else if (fetch_start) begin
      fetching_q <= 1'b1;
    end else if (hf_done) begin
      fetching_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      hf_lane_q <= fetch_lane;
    end
  end

  // A fetch cannot be called back, so one for an aborted half runs to its
  // end and is thrown away
  always_ff @(posedge clk) begin
    if (rst || fetch_start) begin
      discard_q <= 1'b0;
    end else if (fetching_q && fetch_abort) begin
      discard_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || fetch_abort || (issue && first)) begin
      h_ready_q <= 1'b0;
    end else if (fetch_take) begin
      h_ready_q <= 1'b1;
    end
  end

  logic h_clk;

  ae_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (fetch_take),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_next_q <= hf_h;
  end

  // ===========================================================================
  // Snapshot tracking
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      uncopied_q <= 1'b0;
    end else if (issue && last_beat) begin
      uncopied_q <= 1'b1;
    end else if (cols_loaded) begin
      uncopied_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && last_beat) begin
      uncopied_lane_q <= win_lane_q;
    end
  end

  // ===========================================================================
  // Symbol window
  // ===========================================================================

  function automatic logic [1:0] code_of(input logic [159:0] word, input int p);
    return word[128 + 2*p +: 2];
  endfunction

  function automatic logic [7:0] sample_of(input logic [159:0] word, input int p);
    return word[8*p +: 8];
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sel_even[s]  = !odd && (a_slot == 2'(s));
      sel_odd_a[s] = odd && (a_slot == 2'(s));
      sel_odd_b[s] = odd && !last_beat && (b_slot == 2'(s));
    end
  end

  // New symbols 8b+4..8b+11 for the decisions and 8b+1..8b+8 for the samples;
  // past the burst end the selects are all low and give zeros
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      new_code[i] = 2'b00;
      new_z[i]    = 8'h00;
      for (int s = 0; s < 4; s++) begin
        new_code[i] = new_code[i] | ({2{sel_even[s]}} & code_of(slot_word[s], 4 + i));
        if (i < 4) begin
          new_code[i] = new_code[i] | ({2{sel_odd_a[s]}} & code_of(slot_word[s], 12 + i));
        end else begin
          new_code[i] = new_code[i] | ({2{sel_odd_b[s]}} & code_of(slot_word[s], i - 4));
        end
        new_z[i] = new_z[i] | ({8{sel_even[s]}} & sample_of(slot_word[s], 1 + i));
        if (i < 7) begin
          new_z[i] = new_z[i] | ({8{sel_odd_a[s]}} & sample_of(slot_word[s], 9 + i));
        end else begin
          new_z[i] = new_z[i] | ({8{sel_odd_b[s]}} & sample_of(slot_word[s], 0));
        end
      end
    end
  end

  // Older entries shift down by one beat; the first beat of a burst clears
  // the history and takes symbols 0..3 of word 0, which is always in slot 0
  always_comb begin
    for (int m = 0; m < WIN; m++) begin
      if (m < HISTORY) begin
        dec_next[m] = first ? 3'b000 : win_dec_q[m + 8];
      end else if (m < LAGS - 1) begin
        dec_next[m] = first ? {1'b1, code_of(slot_word[0], m - HISTORY)} : win_dec_q[m + 8];
      end else begin
        dec_next[m] = {((m - LAGS + 1) < 4) || !last_beat, new_code[m - LAGS + 1]};
      end
    end
    z_next[0] = first ? 8'h00 : win_z_q[8];
    z_next[1] = first ? sample_of(slot_word[0], 0) : win_z_q[9];
    for (int p = 2; p < 10; p++) begin
      z_next[p] = new_z[p - 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid_q <= 1'b0;
      win_first_q <= 1'b0;
      win_last_q  <= 1'b0;
      win_abort_q <= 1'b0;
    end else begin
      win_valid_q <= issue;
      win_first_q <= issue && first;
      win_last_q  <= issue && last_beat;
      win_abort_q <= abort_cur && streaming_q;
    end
  end

  logic burst_clk;

  ae_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (rst || (issue && first)),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (rst) begin
      win_lane_q <= 3'd0;
      win_h_q    <= 30'd0;
    end else begin
      win_lane_q <= cur_lane;
      win_h_q    <= h_next_q;
    end
  end

  logic window_clk;

  ae_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int m = 0; m < WIN; m++) begin
      win_dec_q[m] <= dec_next[m];
    end
    for (int p = 0; p < 10; p++) begin
      win_z_q[p] <= z_next[p];
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign half_release   = release_q;
  assign rd_beats_left  = 11'd1024 - {1'b0, beat_q};
  assign rd_idle        = !streaming_q && !half_ready[cur_half_q];
  assign st_reader_busy = !rd_idle;

  assign hf_req         = fetching_q;
  assign hf_lane        = hf_lane_q;
  assign uncopied       = uncopied_q;
  assign uncopied_lane  = uncopied_lane_q;

  assign win_valid      = win_valid_q;
  assign win_first      = win_first_q;
  assign win_last       = win_last_q;
  assign win_abort      = win_abort_q;
  assign win_lane       = win_lane_q;
  assign win_h          = win_h_q;

  always_comb begin
    for (int m = 0; m < WIN; m++) begin
      win_dec[3*m +: 3] = win_dec_q[m];
    end
    for (int p = 0; p < 10; p++) begin
      win_z[8*p +: 8] = win_z_q[p];
    end
  end

endmodule
