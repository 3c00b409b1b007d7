diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,6 +21,10 @@
 tap transfers, final states and metrics, and model/gen_cases.py writes the
 script, the answers and the expectations of every run into tests/cases/.
 
+This copy is the testbench of release 1.1, which adds ``SATURATED``. It runs
+from the project root on the patched sources in build/eco/src/ and reads its
+cases from build/eco/src/tests/cases/, which are generated for release 1.1.
+
 The testbench drives its inputs and samples the outputs on falling clock
 edges. A simulator may then order its processes within a rising edge in any
 way without changing what the design sees.
@@ -31,21 +35,22 @@
 All commands are run from the project root. The cases are generated, and
 must be generated again after a change to the model or to gen_cases.py::
 
-   python3 model/gen_cases.py
+   python3 model/gen_cases.py --release 1.1 --out build/eco/src/tests/cases
 
-``tb/run_bench.sh`` builds the testbench with Verilator (``--binary --timing``)
-into build/bench/ and runs every run, or the runs named on its command line.
-Each run leaves a log in build/bench/logs/. The script exits 1 when a run
-fails::
+``build/eco/src/tb/run_bench.sh`` builds the testbench with Verilator
+(``--binary --timing``) into build/eco/bench/ and runs every run, or the runs
+named on its command line. Each run leaves a log in build/eco/bench/logs/.
+``BENCH_DIR`` moves the build and the logs elsewhere. The script exits 1 when
+a run fails::
 
-   tb/run_bench.sh
-   tb/run_bench.sh test=edges "test=random seed=4"
+   build/eco/src/tb/run_bench.sh
+   build/eco/src/tb/run_bench.sh test=edges "test=random seed=4"
 
 With ``--sim command`` the same runs go to the event-driven simulator, whose
 command line is taken from ``SIM_CMD`` (tools/ holds it). One run can also be
 started by hand after a build::
 
-   build/bench/verilator/Vgenk_ae_tb +test=framing +period_ns=0.903
+   build/eco/bench/verilator/Vgenk_ae_tb +test=framing +period_ns=0.903
 
 A run passes when its last line is ``BENCH PASS``. On the first failed check it
 prints ``BENCH FAIL`` with the reason, the cycle and the time, and raises
@@ -77,7 +82,8 @@
                     (withdrawn), just after a write of LAG_MASK1, which reads its default
                     afterwards; core reset in the middle of a burst whose lane side carries
                     on; first accesses after each reset; the same lane requested first again
-short_reset         register defaults, byte strobes, unmapped and read-only addresses; a
+short_reset         register defaults, byte strobes, unmapped and read-only addresses (0x030
+                    reads and takes writes, 0x034 to 0x03C end with PSLVERR); a
                     3 ns core reset while a store read waits behind an update (PSLVERR, data
                     0); the interrupted lane holds new states, then old ones
 framing             stalled burst with time-out and late words, ``cap_first`` in mid-burst,
@@ -93,7 +99,34 @@
                     that burst
 random              three phases of random lane sets, steps, masks, request leads, response
                     delays, gaps, ``tap_ready`` patterns and software state writes
-==================  ==========================================================================
+saturated           six phases in which the lanes whose lane number has bit b equal to v
+                    clamp, at the high rail (b = 0), the low rail (b = 1) or in the phase
+                    state (b = 2), while the others update without a clamp and land exactly
+                    on each rail once; ``SATURATED`` read after every update has ended with
+                    no APB access in flight; clears with ``pstrb[0]`` at 0, of some bits
+                    and of all bits; the flags through an APB reset (kept) and a core
+                    reset (cleared); 62 window trials on lane 5 (below)
+==================  ==========================================================================
+
+In a window trial the tap port holds a word of lane 5 two words ahead of a
+clamped state, and every third state of the lane's mask clamps, so no other
+state write moves the flag. The trial starts a clear of bit 5 and raises
+``tap_ready`` at an offset from the clear's setup edge, from -6 to +38 ``clk``
+periods in steps of one (45 trials). In 17 more trials, at offsets of -34 to
++30 in steps of four, ``tap_ready`` falls again for 24 cycles after one
+transfer, so the clamped state's word follows the word ahead of it back to
+back. After the clamped state's transfer, ``SATURATED`` is read and judged by
+the window rule of the Genk-AE Interface Specification, section 10, from the
+edges seen at the ports. The bit must be set when the clear completed before
+the launch of the clamped state's word, and cleared when the clear started
+after that word's transfer was accepted. Between the two, either outcome
+passes. The run fails unless both outer outcomes were met, and unless at
+least one back-to-back trial started its clear after the launch of the word
+ahead and completed it before the launch of its own. Such a trial finds the
+bit cleared if the flag is set at the store write, which in these trials
+comes one cycle after the launch of the word ahead. A clear that meets the set
+in one ``clk`` cycle falls in between, where the assertion in the register
+file judges it.
 
 4. Common checks
 ================
@@ -113,14 +146,15 @@
                     outputs 0 from the fourth edge of an APB reset; no access takes more than
                     4,000 ``clk`` cycles
 End of run          every state that a lane uses and every metric read back through the
-                    register map; drop, time-out and burst counters; STATUS idle
+                    register map; drop, time-out and burst counters; ``SATURATED``; STATUS
+                    idle
 Watchdog            the run ends within the cycle budget that gen_cases.py gives it
 ==================  ==========================================================================
 
 5. Case files
 =============
 
-Each folder tests/cases/RUN/ holds the files in the following table. Every
+Each folder build/eco/src/tests/cases/RUN/ holds the files in the following table. Every
 file starts with a comment line naming its generator, and none is edited by
 hand. The folder pool/ holds the bursts that all runs share.
 
diff -ruN a/tb/genk_ae_tb.f b/tb/genk_ae_tb.f
--- a/tb/genk_ae_tb.f
+++ b/tb/genk_ae_tb.f
@@ -1,26 +1,28 @@
 // ---------------------------------------------------------------------------
 // genk_ae_tb.f : simulator file list of the testbench
 // ---------------------------------------------------------------------------
-tb/models/ICGx1_ASAP7_75t_L.sv
-tb/models/fakeram_256x128.sv
-tb/models/fakeram7_256x32.sv
-rtl/ae_clock_gate.sv
-rtl/ae_sync.sv
-rtl/ae_reset_sync.sv
-rtl/ae_sram_wide.sv
-rtl/ae_sram_narrow.sv
-rtl/ae_capture.sv
-rtl/ae_reader.sv
-rtl/ae_errgen.sv
-rtl/ae_corr_column.sv
-rtl/ae_corr_array.sv
-rtl/ae_timing_corr.sv
-rtl/ae_metric.sv
-rtl/ae_update.sv
-rtl/ae_coef_store.sv
-rtl/ae_tap_port.sv
-rtl/ae_regs.sv
-rtl/ae_apb_bridge.sv
-rtl/ae_passthru.sv
-rtl/genk_ae.sv
-tb/genk_ae_tb.sv
+build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv
+build/eco/src/tb/models/fakeram_256x128.sv
+build/eco/src/tb/models/fakeram7_256x32.sv
+build/eco/src/rtl/ae_clock_gate.sv
+build/eco/src/rtl/ae_sync.sv
+build/eco/src/rtl/ae_reset_sync.sv
+build/eco/src/rtl/ae_sram_wide.sv
+build/eco/src/rtl/ae_sram_narrow.sv
+build/eco/src/rtl/ae_capture.sv
+build/eco/src/rtl/ae_reader.sv
+build/eco/src/rtl/ae_errgen.sv
+build/eco/src/rtl/ae_corr_column.sv
+build/eco/src/rtl/ae_corr_array.sv
+build/eco/src/rtl/ae_timing_corr.sv
+build/eco/src/rtl/ae_metric.sv
+build/eco/src/rtl/ae_clamp_event.sv
+build/eco/src/rtl/ae_update.sv
+build/eco/src/rtl/ae_coef_store.sv
+build/eco/src/rtl/ae_tap_port.sv
+build/eco/src/rtl/ae_saturated.sv
+build/eco/src/rtl/ae_regs.sv
+build/eco/src/rtl/ae_apb_bridge.sv
+build/eco/src/rtl/ae_passthru.sv
+build/eco/src/rtl/genk_ae.sv
+build/eco/src/tb/genk_ae_tb.sv
diff -ruN a/tb/genk_ae_tb.sv b/tb/genk_ae_tb.sv
--- a/tb/genk_ae_tb.sv
+++ b/tb/genk_ae_tb.sv
@@ -59,6 +59,8 @@
   localparam int OP_TAP_MODE     = 'h20;
   localparam int OP_TAP_HOLD     = 'h21;
   localparam int OP_WAIT_HELD    = 'h22;
+  localparam int OP_WINDOW       = 'h23;
+  localparam int OP_WINDOW_CHECK = 'h24;
   localparam int OP_CORE_RESET   = 'h30;
   localparam int OP_APB_RESET    = 'h31;
   localparam int OP_BG_APB       = 'h32;
@@ -93,6 +95,7 @@
   localparam logic [11:0] STATUS    = 12'h004;
   localparam logic [11:0] COEF_ADDR = 12'h028;
   localparam logic [11:0] COEF_DATA = 12'h02C;
+  localparam logic [11:0] SATURATED = 12'h030;
   localparam logic [11:0] METRIC    = 12'h080;
 
   // ---------------------------------------------------------------------------
@@ -117,9 +120,11 @@
   end
 
   // APB clock at 5 ns, started off any multiple of the core period
+  localparam int PCLK_HALF_PS = 2500;
+
   initial begin
     #1700;
-    forever #2500 pclk = ~pclk;
+    forever #(PCLK_HALF_PS) pclk = ~pclk;
   end
 
   longint cycle = 0;
@@ -282,6 +287,23 @@
   logic [7:0] held_addr      = '0;
   logic [9:0] held_value     = '0;
 
+  // Launch edges of the word in the port and of the word ahead of it
+  bit         valid_before    = 1'b0;
+  bit         taken_before    = 1'b0;
+  bit         word_rose       = 1'b0;
+  longint     word_launch_ps  = -1;
+  longint     ahead_launch_ps = -1;
+
+  // Target of a window trial
+  bit         trial_armed       = 1'b0;
+  int         trial_lane        = 0;
+  int         trial_tag         = 0;
+  int         trial_count       = 0;
+  bit         trial_rose        = 1'b0;
+  longint     trial_launch_ps   = 0;
+  longint     trial_ahead_ps    = 0;
+  longint     trial_accepted_ps = 0;
+
   longint last_word_cycle [8][MAX_TAGS];
   longint lane_last_tap   [8];
   longint last_tap     = -1;
@@ -323,6 +345,13 @@
     lane_head[lane]++;
     tag_count[lane][tag]++;
     transfers++;
+    if (trial_armed && lane == trial_lane && tag == trial_tag && tag_count[lane][tag] == trial_count) begin
+      trial_armed       = 1'b0;
+      trial_rose        = word_rose;
+      trial_launch_ps   = word_launch_ps;
+      trial_ahead_ps    = ahead_launch_ps;
+      trial_accepted_ps = $time + longint'(clk_low_ps);
+    end
     if (hold_armed && lane == hold_lane && tag == hold_tag && tag_count[lane][tag] == hold_count) begin
       hold_armed  = 1'b0;
       hold_active = 1'b1;
@@ -355,6 +384,14 @@
         fail("tap_valid or cap_req high during or after a core reset, before the engine was enabled");
     end
 
+    // A word is new when tap_valid was low or a transfer completed at the last
+    // rising edge, and that edge launched it
+    if (tap_valid === 1'b1 && (!valid_before || taken_before)) begin
+      ahead_launch_ps = word_launch_ps;
+      word_launch_ps  = $time - longint'(clk_high_ps);
+      word_rose       = !valid_before;
+    end
+
     case (ready_mode)
       READY_HIGH:
         ready_level = 1'b1;
@@ -382,6 +419,8 @@
     pending_before = tap_valid === 1'b1 && !ready_level;
     held_addr      = tap_addr;
     held_value     = tap_value;
+    valid_before   = tap_valid === 1'b1;
+    taken_before   = tap_valid === 1'b1 && ready_level;
   end
 
   // ---------------------------------------------------------------------------
@@ -587,6 +626,10 @@
   longint      apb_cycles        = 0;
   int          presetn_low_edges = 0;
 
+  // Rising pclk edges of the last access's setup phase and completion
+  longint      access_setup_ps   = 0;
+  longint      access_done_ps    = 0;
+
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                             output bit aborted);
@@ -609,6 +652,7 @@
     pwdata  = write ? data : draw();
     pstrb   = write ? strb : 4'h0;
     pprot   = 3'(draw());
+    access_setup_ps = $time + longint'(PCLK_HALF_PS);
 
     // Access phase; PREADY seen here completes it at the next rising edge
     @(negedge pclk or negedge presetn);
@@ -625,6 +669,7 @@
       @(negedge pclk or negedge presetn);
     end
     if (!aborted) begin
+      access_done_ps = $time + longint'(PCLK_HALF_PS);
       rdata = prdata;
       err   = pslverr;
       if ($isunknown(prdata) || $isunknown(pslverr))
@@ -709,6 +754,116 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // SATURATED window trials
+  // ---------------------------------------------------------------------------
+
+  int window_set        = 0;
+  int window_cleared    = 0;
+  int window_either     = 0;
+  int window_either_set = 0;
+  int window_between    = 0;
+
+  // The port holds a word of the lane with the target transfer two words
+  // behind it. A clear of the lane's bit starts, and tap_ready rises offset
+  // clk periods after the clear's setup edge, which sweeps the launch of the
+  // clamped state's word across the clear. With a gap, tap_ready is high for
+  // one cycle and then low for gap cycles, so the target follows the word
+  // ahead of it back to back. The outcome is judged from the edges seen here,
+  // by the window rule of the Genk-AE Interface Specification, section 10.
+  // Back to back, the clamped state is written just after the word ahead is
+  // launched, so a clear made wholly between the two launches must still
+  // leave the bit set. At least one trial of this kind is required.
+  task automatic window_trial(input int lane, input int tag, input int target, input int offset,
+                              input int gap, input logic [7:0] others);
+    logic [31:0] rdata;
+    logic        err;
+    bit          aborted;
+    int          lead;
+    longint      period_ps;
+    longint      release_ps;
+    longint      setup_ps;
+    longint      done_ps;
+    logic        flag;
+    string       ahead_note;
+
+    if (!(hold_active && tap_valid === 1'b1))
+      fail("window: tap port not held at the start of a trial");
+    wait_clk(40);
+
+    trial_lane  = lane;
+    trial_tag   = tag;
+    trial_count = target;
+    trial_armed = 1'b1;
+    hold_lane   = lane;
+    hold_tag    = tag;
+    hold_count  = target;
+    hold_armed  = 1'b1;
+    hold_active = 1'b0;
+
+    // apb_access drives the setup phase at the falling pclk edge after the
+    // lead, so that a negative offset still lies ahead
+    @(negedge pclk);
+    period_ps = longint'(clk_low_ps) + longint'(clk_high_ps);
+    lead      = 0;
+    while (longint'((3 + 2 * lead) * PCLK_HALF_PS) + longint'(offset) * period_ps < 0)
+      lead++;
+    release_ps = $time + longint'((3 + 2 * lead) * PCLK_HALF_PS) + longint'(offset) * period_ps;
+    fork
+      begin
+        repeat (lead)
+          @(negedge pclk);
+        apb_access(1'b1, SATURATED, 32'(1) << lane, 4'h1, rdata, err, aborted);
+      end
+      begin
+        if (release_ps > $time)
+          #(release_ps - $time);
+        @(posedge clk);
+        ready_mode = READY_HIGH;
+        if (gap > 0) begin
+          @(posedge clk);
+          ready_mode = READY_LOW;
+          repeat (gap)
+            @(posedge clk);
+          ready_mode = READY_HIGH;
+        end
+      end
+    join
+    if (aborted || err !== 1'b0)
+      fail("window: clear of SATURATED aborted or ended with PSLVERR");
+    setup_ps = access_setup_ps;
+    done_ps  = access_done_ps;
+
+    while (trial_armed)
+      wait_clk(1);
+    wait_clk(1);
+    apb_read(SATURATED, rdata, 1'b0);
+    if (rdata[31:8] !== '0 || (rdata[7:0] & ~(8'(1) << lane)) !== others)
+      fail($sformatf("window: SATURATED read %08x, expected %02x besides lane %0d", rdata, others, lane));
+    flag       = rdata[lane];
+    ahead_note = "";
+    if (!trial_rose)
+      ahead_note = $sformatf(" (word ahead %0t ps)", trial_ahead_ps);
+    $display("window: offset %0d, gap %0d, clear %0t to %0t ps, launch %0t ps%s, accepted %0t ps, flag %b",
+             offset, gap, setup_ps, done_ps, trial_launch_ps, ahead_note, trial_accepted_ps, flag);
+    if (done_ps < trial_launch_ps) begin
+      window_set++;
+      if (!trial_rose && setup_ps > trial_ahead_ps)
+        window_between++;
+      if (flag !== 1'b1)
+        fail($sformatf("window: clear completed at %0t ps before the launch at %0t ps, yet lane %0d cleared",
+                       done_ps, trial_launch_ps, lane));
+    end else if (setup_ps > trial_accepted_ps) begin
+      window_cleared++;
+      if (flag !== 1'b0)
+        fail($sformatf("window: clear started at %0t ps after the acceptance at %0t ps, yet lane %0d set",
+                       setup_ps, trial_accepted_ps, lane));
+    end else begin
+      window_either++;
+      window_either_set += int'(flag);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Resets
   // ---------------------------------------------------------------------------
 
@@ -763,7 +918,7 @@
   task automatic load_case();
     string folder;
 
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/src/tests/cases/", test_name, "/"};
     counts[0] = 'x;
     $readmemh({folder, "counts.hex"}, counts);
     if ($isunknown(counts[0]) || $isunknown(counts[3]))
@@ -777,7 +932,7 @@
       fail("case larger than the testbench arrays");
     if (n_words > 0)
       $readmemh({folder, "bursts.hex"}, burst_words, 0, n_words - 1);
-    $readmemh("tests/cases/pool/bursts.hex", pool_words, 0, n_pool - 1);
+    $readmemh("build/eco/src/tests/cases/pool/bursts.hex", pool_words, 0, n_pool - 1);
     $readmemh({folder, "items.hex"}, items, 0, n_items - 1);
     $readmemh({folder, "script.hex"}, script, 0, n_ops - 1);
     $readmemh({folder, "taps.hex"}, taps, 0, n_taps - 1);
@@ -1003,6 +1158,18 @@
           while (!(hold_active && tap_valid === 1'b1))
             wait_clk(1);
 
+        OP_WINDOW:
+          window_trial(int'(a[15:12]), int'(a[11:0]), int'(d[7:0]), int'($signed(d[15:8])), flags, d[23:16]);
+
+        OP_WINDOW_CHECK: begin
+          $display("window: %0d trials set (%0d back to back with the clear between the launches), %0d cleared, %0d between the two (%0d of them set)",
+                   window_set, window_between, window_cleared, window_either, window_either_set);
+          if (window_set == 0 || window_cleared == 0)
+            fail("window: the trials did not reach both sides of the window");
+          if (window_between == 0)
+            fail("window: no back-to-back trial made its clear between the two launches");
+        end
+
         OP_CORE_RESET:
           core_reset(flags, int'(a[15:12]), int'(a[11:0]), int'(d));
 
diff -ruN a/tb/reset_x/reset_x_netlist.f b/tb/reset_x/reset_x_netlist.f
--- a/tb/reset_x/reset_x_netlist.f
+++ b/tb/reset_x/reset_x_netlist.f
@@ -1,6 +1,6 @@
 // ---------------------------------------------------------------------------
 // reset_x_netlist.f : models and bench of the netlist reset run
 // ---------------------------------------------------------------------------
-tb/models/fakeram_256x128.sv
-tb/models/fakeram7_256x32.sv
-tb/reset_x/reset_x_tb.sv
+build/eco/src/tb/models/fakeram_256x128.sv
+build/eco/src/tb/models/fakeram7_256x32.sv
+build/eco/src/tb/reset_x/reset_x_tb.sv
diff -ruN a/tb/reset_x/reset_x_rtl.f b/tb/reset_x/reset_x_rtl.f
--- a/tb/reset_x/reset_x_rtl.f
+++ b/tb/reset_x/reset_x_rtl.f
@@ -1,7 +1,7 @@
 // ---------------------------------------------------------------------------
 // reset_x_rtl.f : models and bench of the RTL reset run
 // ---------------------------------------------------------------------------
-tb/models/ICGx1_ASAP7_75t_L.sv
-tb/models/fakeram_256x128.sv
-tb/models/fakeram7_256x32.sv
-tb/reset_x/reset_x_tb.sv
+build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv
+build/eco/src/tb/models/fakeram_256x128.sv
+build/eco/src/tb/models/fakeram7_256x32.sv
+build/eco/src/tb/reset_x/reset_x_tb.sv
diff -ruN a/tb/reset_x/reset_x_tb.sv b/tb/reset_x/reset_x_tb.sv
--- a/tb/reset_x/reset_x_tb.sv
+++ b/tb/reset_x/reset_x_tb.sv
@@ -17,6 +17,7 @@
   localparam logic [11:0] STATUS    = 12'h004;
   localparam logic [11:0] COEF_ADDR = 12'h028;
   localparam logic [11:0] COEF_DATA = 12'h02C;
+  localparam logic [11:0] SATURATED = 12'h030;
 
   // ---------------------------------------------------------------------------
   // Clocks
@@ -117,6 +118,7 @@
   int     transfers    = 0;
   int     accesses     = 0;
   int     errors       = 0;
+  int     flag_reads   = 0;
   bit     verdict      = 1'b0;
 
   function automatic void fail(input string what);
@@ -236,10 +238,16 @@
   // APB master, driving on falling pclk edges
   // ---------------------------------------------------------------------------
 
+  logic [31:0] answer_data  = '0;
+  logic        answer_error = 1'b0;
+  bit          answered     = 1'b0;
+
   // Ends early, without an answer, when presetn falls during the access
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
     int waited = 0;
 
+    answered = 1'b0;
+
     @(negedge pclk);
     psel    = 1'b1;
     penable = 1'b0;
@@ -256,6 +264,9 @@
     if (pready === 1'b1) begin
       accesses++;
       errors += pslverr === 1'b1;
+      answered     = 1'b1;
+      answer_data  = prdata;
+      answer_error = pslverr;
       @(negedge pclk);
     end else if (presetn) begin
       fail($sformatf("no answer to an APB access of %h", address));
@@ -282,6 +293,26 @@
     presetn = 1'b1;
   endtask
 
+  // SATURATED must read known after every reset, and 0 after a core reset.
+  // The first accesses after a core reset may end with PSLVERR while the
+  // release crosses into the APB domain, so they are repeated.
+  task automatic check_saturated(input bit core);
+    int tries = 0;
+
+    do begin
+      apb_access(1'b0, SATURATED, '0);
+      tries++;
+    end while (answered && answer_error === 1'b1 && tries < 20);
+    if (!answered || answer_error !== 1'b0)
+      fail($sformatf("SATURATED read ended with PSLVERR %b after %0d tries", answer_error, tries));
+    if ($isunknown(answer_data))
+      fail($sformatf("SATURATED read %h", answer_data));
+    if (core && answer_data !== 32'h0)
+      fail($sformatf("SATURATED read %h after a core reset", answer_data));
+    $display("SATURATED %h after %s", answer_data, last_reset);
+    flag_reads++;
+  endtask
+
   task automatic wait_for_transfer(input int limit);
     int start = transfers;
 
@@ -303,6 +334,7 @@
     rst_n = 1'b1;
     repeat (40) @(negedge clk);
     last_reset = "both at power-up, released";
+    check_saturated(1'b1);
 
     // traffic until tap transfers flow
     apb_access(1'b1, CTRL, 32'h1);
@@ -319,6 +351,7 @@
     join
     repeat (60) @(negedge clk);
     apb_access(1'b0, STATUS, '0);
+    check_saturated(1'b1);
     apb_access(1'b1, CTRL, 32'h1);
     wait_for_transfer(6000);
 
@@ -332,6 +365,7 @@
       end
     join
     apb_access(1'b0, COEF_DATA, '0);
+    check_saturated(1'b0);
     repeat (400) @(negedge clk);
 
     // both again, together
@@ -341,6 +375,7 @@
     join
     repeat (60) @(negedge clk);
     apb_access(1'b0, STATUS, '0);
+    check_saturated(1'b1);
 
     $display("outputs at start    %s", start_state);
     $display("clk edges checked   %0d", core_checked);
@@ -349,8 +384,9 @@
     $display("bursts sent         %0d", bursts);
     $display("tap transfers       %0d", transfers);
     $display("APB accesses        %0d (%0d with PSLVERR)", accesses, errors);
+    $display("SATURATED reads     %0d, known after every reset and 0 after each core reset", flag_reads);
     $display("not judged          pt_out_data, copied through the same stages as pt_out_valid");
-    $display("not judged          prdata, read data that pready marks, partly from the store, which has no reset");
+    $display("not judged          prdata of other reads, partly from the store, which has no reset");
     $display("not judged          scan_out, defined in scan shift only (tied low in the RTL, chain ends in the netlist)");
     $display("not judged          tap_addr and tap_value while tap_valid is low");
     $display("RESET_X PASS");
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -3,8 +3,8 @@
 # run_bench.sh : build the testbench and run every run
 # ---------------------------------------------------------------------------
 #
-# Run from the project root:
-#   tb/run_bench.sh [--sim verilator|command] [RUN ...]
+# Run from the project root, on the release 1.1 copy:
+#   build/eco/src/tb/run_bench.sh [--sim verilator|command] [RUN ...]
 # RUN is a run's plusargs without the plus signs, for example "test=random seed=1".
 # --sim command runs the event-driven simulator whose command line, taking
 # -f FILELIST and plusargs, is given in SIM_CMD (tools/tools.mk sets it).
@@ -18,8 +18,8 @@
 fi
 
 period_ns=0.903
-bench_dir=${BENCH_DIR:-build/bench}
-file_list=tb/genk_ae_tb.f
+bench_dir=${BENCH_DIR:-build/eco/bench}
+file_list=build/eco/src/tb/genk_ae_tb.f
 
 # ---------------------------------------------------------------------------
 # Runs
@@ -35,7 +35,8 @@
 test=framing
 test=stalled_tap
 test=req_gap
-test=random seed=1"
+test=random seed=1
+test=saturated"
 
 if [ $# -gt 0 ]; then
     runs=$(printf '%s\n' "$@")
