diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,9 +21,12 @@
 tap transfers, final states and metrics, and model/gen_cases.py writes the
 script, the answers and the expectations of every run into tests/cases/.
 
-This copy is the testbench of release 1.1, which adds ``SATURATED``. It runs
-from the project root on the patched sources in build/eco/src/ and reads its
-cases from build/eco/src/tests/cases/, which are generated for release 1.1.
+This copy is the testbench of release 1.4, which adds ``CTRL.pause_clamped``
+to the ``SATURATED`` flags of release 1.1. It runs from the project root on
+the patched sources in build/pause/src/ and reads its cases from
+build/pause/src/tests/cases/. model/gen_cases_1_4.py writes them, the runs of
+release 1.1 exactly as for that release and the pause run with the release
+1.4 model (model/genk_ae_pause.py).
 
 The testbench drives its inputs and samples the outputs on falling clock
 edges. A simulator may then order its processes within a rising edge in any
@@ -33,24 +36,30 @@
 ==========
 
 All commands are run from the project root. The cases are generated, and
-must be generated again after a change to the model or to gen_cases.py::
+must be generated again after a change to the models or to the generators::
 
-   python3 model/gen_cases.py --release 1.1 --out build/eco/src/tests/cases
+   python3 model/gen_cases_1_4.py --out build/pause/src/tests/cases
 
-``build/eco/src/tb/run_bench.sh`` builds the testbench with Verilator
-(``--binary --timing``) into build/eco/bench/ and runs every run, or the runs
-named on its command line. Each run leaves a log in build/eco/bench/logs/.
-``BENCH_DIR`` moves the build and the logs elsewhere. The script exits 1 when
-a run fails::
+``build/pause/src/tb/run_bench.sh`` builds the testbench with Verilator
+(``--binary --timing``) into build/pause/bench/ and runs every run at the
+112G grade's period of 0.857 ns, or the runs named on its command line. Each
+run leaves a log in build/pause/bench/logs/. ``BENCH_DIR`` moves the build and
+the logs elsewhere, and ``FILE_LIST`` names another file list. The script
+exits 1 when a run fails::
 
-   build/eco/src/tb/run_bench.sh
-   build/eco/src/tb/run_bench.sh test=edges "test=random seed=4"
+   build/pause/src/tb/run_bench.sh
+   build/pause/src/tb/run_bench.sh test=edges "test=saturated then=pause"
 
 With ``--sim command`` the same runs go to the event-driven simulator, whose
 command line is taken from ``SIM_CMD`` (tools/ holds it). One run can also be
 started by hand after a build::
 
-   build/eco/bench/verilator/Vgenk_ae_tb +test=framing +period_ns=0.903
+   build/pause/bench/verilator/Vgenk_ae_tb +test=framing +period_ns=0.857
+
+``+then=RUN`` runs a second case after the first has ended, with both resets
+applied again and the testbench's own state as at power-up. The sign-off
+allows twelve runs, so the pause run goes second in the run of the saturated
+case, which is unchanged.
 
 A run passes when its last line is ``BENCH PASS``. On the first failed check it
 prints ``BENCH FAIL`` with the reason, the cycle and the time, and raises
@@ -106,6 +115,18 @@
                     no APB access in flight; clears with ``pstrb[0]`` at 0, of some bits
                     and of all bits; the flags through an APB reset (kept) and a core
                     reset (cleared); 62 window trials on lane 5 (below)
+pause               second case of ``+test=saturated +then=pause``: ``CTRL`` read back with
+                    both bits and byte strobes; lanes 2, 5 and 6 alone, clamped at the high
+                    rail, the low rail and the phase state, each requested once more and
+                    then not at all; lane 2 back after a clear of its bit and again after
+                    ``pause_clamped`` is cleared; five lanes clamping in round-robin order,
+                    the last of them requested once more, three back after a clear of
+                    their bits and all after ``pause_clamped`` is cleared; all lanes with
+                    lane 5 clamping, an APB reset alone in mid-traffic (``CTRL`` and the
+                    bit kept, read in the first pclk cycle after ``presetn`` rises), lane 5
+                    back after a clear made while another lane's request waits, a core
+                    reset in the middle of a burst (``CTRL`` reads 0 at the first access),
+                    and every lane requested again
 ==================  ==========================================================================
 
 In a window trial the tap port holds a word of lane 5 two words ahead of a
@@ -128,6 +149,19 @@
 in one ``clk`` cycle falls in between, where the assertion in the register
 file judges it.
 
+The pause run gives every request that the model decides, in order, and the
+testbench judges each rise of ``cap_req`` against them (section 4). The
+requests that a write lets out join the expected ones at the setup edge of
+that write, so a lane requested before the write that frees it fails the
+run, as does any request while every scheduled lane is paused. When the
+engine is idle, the first request that a write lets out must go out before
+that write completes. Each time the scheduled lanes are all paused, the
+testbench waits 1,500 cycles and then reads ``STATUS``, ``SCHEDULE``,
+``SATURATED`` and ``CTRL``. The model decides the request for a burst from
+the flags as they were before the update of the burst ahead of it. This holds
+with ``REQ_LEAD`` at its default and every request answered at once, as in
+the pause run.
+
 4. Common checks
 ================
 
@@ -148,15 +182,17 @@
 End of run          every state that a lane uses and every metric read back through the
                     register map; drop, time-out and burst counters; ``SATURATED``; STATUS
                     idle
+Requests            in a run that gives the expected requests, each rise of ``cap_req``
+                    has the next expected lane, and none comes when none is expected
 Watchdog            the run ends within the cycle budget that gen_cases.py gives it
 ==================  ==========================================================================
 
 5. Case files
 =============
 
-Each folder build/eco/src/tests/cases/RUN/ holds the files in the following table. Every
-file starts with a comment line naming its generator, and none is edited by
-hand. The folder pool/ holds the bursts that all runs share.
+Each folder build/pause/src/tests/cases/RUN/ holds the files in the following
+table. Every file starts with a comment line naming its generator, and none is
+edited by hand. The folder pool/ holds the bursts that all runs share.
 
 ==================  ==========================================================================
 File                Content
@@ -180,3 +216,15 @@
 Adaptation Engine specification. Each is counted in ``clk`` cycles from the
 rising edges at which the last capture word and the last tap transfer of a
 burst are sampled.
+
+7. Release 1.1 runs on release 1.4
+==================================
+
+With ``pause_clamped`` at 0 the release 1.4 sources must give the outputs of
+release 1.1 in every cycle. Every case ends with a line ``trace RUN: N cycles,
+clk digest X, pclk digest Y``. The digests fold in every output except the
+pass-through, which has its own check, at each falling edge of its clock from
+the release of the power-up resets on. ``make pause-same`` builds this
+testbench on the release 1.1 sources and on the release 1.4 sources, runs the
+twelve release 1.1 runs on both, and prints ``SAME PASS`` only when every
+line is equal. ``SAME_REF_RTL`` names another folder of reference sources.
diff -ruN a/tb/genk_ae_tb.f b/tb/genk_ae_tb.f
--- a/tb/genk_ae_tb.f
+++ b/tb/genk_ae_tb.f
@@ -1,28 +1,28 @@
 // ---------------------------------------------------------------------------
 // genk_ae_tb.f : simulator file list of the testbench
 // ---------------------------------------------------------------------------
-build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv
-build/eco/src/tb/models/fakeram_256x128.sv
-build/eco/src/tb/models/fakeram7_256x32.sv
-build/eco/src/rtl/ae_clock_gate.sv
-build/eco/src/rtl/ae_sync.sv
-build/eco/src/rtl/ae_reset_sync.sv
-build/eco/src/rtl/ae_sram_wide.sv
-build/eco/src/rtl/ae_sram_narrow.sv
-build/eco/src/rtl/ae_capture.sv
-build/eco/src/rtl/ae_reader.sv
-build/eco/src/rtl/ae_errgen.sv
-build/eco/src/rtl/ae_corr_column.sv
-build/eco/src/rtl/ae_corr_array.sv
-build/eco/src/rtl/ae_timing_corr.sv
-build/eco/src/rtl/ae_metric.sv
-build/eco/src/rtl/ae_clamp_event.sv
-build/eco/src/rtl/ae_update.sv
-build/eco/src/rtl/ae_coef_store.sv
-build/eco/src/rtl/ae_tap_port.sv
-build/eco/src/rtl/ae_saturated.sv
-build/eco/src/rtl/ae_regs.sv
-build/eco/src/rtl/ae_apb_bridge.sv
-build/eco/src/rtl/ae_passthru.sv
-build/eco/src/rtl/genk_ae.sv
-build/eco/src/tb/genk_ae_tb.sv
+build/pause/src/tb/models/ICGx1_ASAP7_75t_L.sv
+build/pause/src/tb/models/fakeram_256x128.sv
+build/pause/src/tb/models/fakeram7_256x32.sv
+build/pause/src/rtl/ae_clock_gate.sv
+build/pause/src/rtl/ae_sync.sv
+build/pause/src/rtl/ae_reset_sync.sv
+build/pause/src/rtl/ae_sram_wide.sv
+build/pause/src/rtl/ae_sram_narrow.sv
+build/pause/src/rtl/ae_capture.sv
+build/pause/src/rtl/ae_reader.sv
+build/pause/src/rtl/ae_errgen.sv
+build/pause/src/rtl/ae_corr_column.sv
+build/pause/src/rtl/ae_corr_array.sv
+build/pause/src/rtl/ae_timing_corr.sv
+build/pause/src/rtl/ae_metric.sv
+build/pause/src/rtl/ae_clamp_event.sv
+build/pause/src/rtl/ae_update.sv
+build/pause/src/rtl/ae_coef_store.sv
+build/pause/src/rtl/ae_tap_port.sv
+build/pause/src/rtl/ae_saturated.sv
+build/pause/src/rtl/ae_regs.sv
+build/pause/src/rtl/ae_apb_bridge.sv
+build/pause/src/rtl/ae_passthru.sv
+build/pause/src/rtl/genk_ae.sv
+build/pause/src/tb/genk_ae_tb.sv
diff -ruN a/tb/genk_ae_tb.sv b/tb/genk_ae_tb.sv
--- a/tb/genk_ae_tb.sv
+++ b/tb/genk_ae_tb.sv
@@ -56,6 +56,8 @@
   localparam int OP_GO           = 'h15;
   localparam int OP_WAIT_PAUSE   = 'h16;
   localparam int OP_WAIT_TAP     = 'h17;
+  localparam int OP_REQ_EXPECT   = 'h18;
+  localparam int OP_REQ_WAIT     = 'h19;
   localparam int OP_TAP_MODE     = 'h20;
   localparam int OP_TAP_HOLD     = 'h21;
   localparam int OP_WAIT_HELD    = 'h22;
@@ -204,6 +206,7 @@
 
   // Every variable starts at a set value, because gate-level runs fill the rest at random
   string       test_name      = "";
+  string       then_name      = "";
   int unsigned seed_value     = 1;
   int unsigned random_state   = 32'h2545F491;
   bit          started        = 1'b0;
@@ -616,6 +619,69 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Request order
+  // ---------------------------------------------------------------------------
+
+  // Once a run gives expected requests, every rise of cap_req must be the
+  // next of them. The script stages them, and they join the queue at the
+  // setup phase of its next APB access, the write that lets them go out, so
+  // that one coming before that write fails.
+  localparam int MAX_REQUESTS = 1024;
+
+  int  req_expected [MAX_REQUESTS];
+  int  req_queued  = 0;
+  int  req_staged  = 0;
+  int  req_matched = 0;
+  bit  req_judged  = 1'b0;
+  bit  req_before  = 1'b0;
+
+  always @(negedge clk) begin
+    if (monitor_on && req_judged && cap_req === 1'b1 && !req_before) begin
+      if (req_matched == req_queued)
+        fail($sformatf("request %0d for lane %0d, none expected", req_matched, cap_req_lane));
+      else if (int'(cap_req_lane) != req_expected[req_matched])
+        fail($sformatf("request %0d for lane %0d, expected lane %0d", req_matched, cap_req_lane,
+                       req_expected[req_matched]));
+      else
+        req_matched++;
+    end
+    req_before = cap_req === 1'b1;
+  end
+
+  function automatic void stage_requests(input int count, input logic [31:0] lanes);
+    if (req_queued + req_staged + count > MAX_REQUESTS)
+      fail("more expected requests than the testbench holds");
+    for (int i = 0; i < count; i++)
+      req_expected[req_queued + req_staged + i] = int'(lanes[4 * i +: 4]);
+    req_staged += count;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Output digests
+  // ---------------------------------------------------------------------------
+
+  // Every output but the pass-through folded in at each falling edge of its
+  // clock from the power-up release on, so that two designs with equal
+  // digests gave equal outputs in every cycle. Unknown bits fold in as ones.
+  logic [31:0] clk_digest  = 32'h811C9DC5;
+  logic [31:0] pclk_digest = 32'h811C9DC5;
+
+  function automatic logic [31:0] digest_step(input logic [31:0] digest, input logic [31:0] value);
+    for (int b = 0; b < 32; b++)
+      if ($isunknown(value[b]))
+        value[b] = 1'b1;
+    return (digest ^ value) * 32'h01000193;
+  endfunction
+
+  always @(negedge clk)
+    if (started)
+      clk_digest = digest_step(clk_digest, {9'd0, cap_req, cap_req_lane, tap_valid, tap_addr, tap_value});
+
+  always @(negedge pclk)
+    if (started)
+      pclk_digest = digest_step(digest_step(pclk_digest, prdata), {30'd0, pready, pslverr});
+
+  // ---------------------------------------------------------------------------
   // APB master
   // ---------------------------------------------------------------------------
 
@@ -629,6 +695,7 @@
   // Rising pclk edges of the last access's setup phase and completion
   longint      access_setup_ps   = 0;
   longint      access_done_ps    = 0;
+  longint      access_done_cycle = 0;
 
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, output logic [31:0] rdata, output logic err,
@@ -653,6 +720,11 @@
     pstrb   = write ? strb : 4'h0;
     pprot   = 3'(draw());
     access_setup_ps = $time + longint'(PCLK_HALF_PS);
+    if (req_staged > 0) begin
+      req_queued += req_staged;
+      req_staged  = 0;
+      req_judged  = 1'b1;
+    end
 
     // Access phase; PREADY seen here completes it at the next rising edge
     @(negedge pclk or negedge presetn);
@@ -669,7 +741,8 @@
       @(negedge pclk or negedge presetn);
     end
     if (!aborted) begin
-      access_done_ps = $time + longint'(PCLK_HALF_PS);
+      access_done_ps    = $time + longint'(PCLK_HALF_PS);
+      access_done_cycle = cycle;
       rdata = prdata;
       err   = pslverr;
       if ($isunknown(prdata) || $isunknown(pslverr))
@@ -918,7 +991,7 @@
   task automatic load_case();
     string folder;
 
-    folder = {"build/eco/src/tests/cases/", test_name, "/"};
+    folder = {"build/pause/src/tests/cases/", test_name, "/"};
     counts[0] = 'x;
     $readmemh({folder, "counts.hex"}, counts);
     if ($isunknown(counts[0]) || $isunknown(counts[3]))
@@ -932,7 +1005,7 @@
       fail("case larger than the testbench arrays");
     if (n_words > 0)
       $readmemh({folder, "bursts.hex"}, burst_words, 0, n_words - 1);
-    $readmemh("build/eco/src/tests/cases/pool/bursts.hex", pool_words, 0, n_pool - 1);
+    $readmemh("build/pause/src/tests/cases/pool/bursts.hex", pool_words, 0, n_pool - 1);
     $readmemh({folder, "items.hex"}, items, 0, n_items - 1);
     $readmemh({folder, "script.hex"}, script, 0, n_ops - 1);
     $readmemh({folder, "taps.hex"}, taps, 0, n_taps - 1);
@@ -1014,6 +1087,7 @@
     logic [31:0] value;
     logic [31:0] other;
     bit          old_seen;
+    longint      deadline;
 
     for (int pc = 0; pc < n_ops; pc++) begin
       word  = script[pc];
@@ -1025,8 +1099,12 @@
         OP_END: begin
           if (verdict_given)
             return;
-          verdict_given = 1'b1;
           $display("transfers %0d, bursts finished %0d, cycles %0d", transfers, finished, cycle);
+          $display("trace %s: %0d cycles, clk digest %08x, pclk digest %08x", test_name, cycle, clk_digest,
+                   pclk_digest);
+          if (then_name != "")
+            return;
+          verdict_given = 1'b1;
           $display("BENCH PASS");
           $finish;
           return;
@@ -1136,6 +1214,19 @@
           while (tag_count[int'(a[15:12])][int'(a[11:0])] < int'(d))
             wait_clk(1);
 
+        OP_REQ_EXPECT:
+          stage_requests(flags, d);
+
+        // Counted from the completion of the last access
+        OP_REQ_WAIT: begin
+          deadline = access_done_cycle + longint'(a);
+          while (req_matched < int'(d) && cycle < deadline)
+            wait_clk(1);
+          if (req_matched < int'(d))
+            fail($sformatf("requests: %0d of %0d seen %0d cycles after the last access completed", req_matched,
+                           d, a));
+        end
+
         OP_TAP_MODE: begin
           hold_armed  = 1'b0;
           hold_active = 1'b0;
@@ -1202,9 +1293,55 @@
     fail("script ended without END");
   endtask
 
+  // A run can go on with a second case, with both resets applied again and
+  // the bench's own state as at power-up
+  task automatic next_case();
+    monitor_on     = 1'b0;
+    watchdog_limit = cycle + 20000;
+    @(negedge clk);
+    rst_n        = 1'b0;
+    presetn      = 1'b0;
+    test_name    = then_name;
+    then_name    = "";
+    finished     = 0;
+    transfers    = 0;
+    phase        = 0;
+    go           = 1'b0;
+    go_lane      = -1;
+    hold_armed   = 1'b0;
+    hold_active  = 1'b0;
+    trial_armed  = 1'b0;
+    ready_mode   = READY_HIGH;
+    ready_param  = 0;
+    ready_run    = 0;
+    quiet        = 1'b0;
+    tap_rule_off = 1'b0;
+    req_queued   = 0;
+    req_staged   = 0;
+    req_matched  = 0;
+    req_judged   = 1'b0;
+    load_case();
+    $display("then test %s", test_name);
+    repeat (24)
+      @(posedge clk);
+    repeat (2)
+      @(posedge pclk);
+    #1100;
+    rst_n = 1'b1;
+    @(negedge pclk);
+    #100;
+    presetn = 1'b1;
+    repeat (4)
+      @(negedge pclk);
+    probe(STATUS, 32'h0);
+    monitor_on = 1'b1;
+  endtask
+
   initial begin : main
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed_value))
       seed_value = 1;
     random_state = 32'h9E3779B9 ^ (seed_value * 32'h01000193);
@@ -1229,6 +1366,10 @@
     probe(STATUS, 32'h0);
     monitor_on = 1'b1;
     run_script();
+    if (then_name != "" && !verdict_given) begin
+      next_case();
+      run_script();
+    end
   end
 
 endmodule
diff -ruN a/tb/reset_x/reset_x_netlist.f b/tb/reset_x/reset_x_netlist.f
--- a/tb/reset_x/reset_x_netlist.f
+++ b/tb/reset_x/reset_x_netlist.f
@@ -1,6 +1,6 @@
 // ---------------------------------------------------------------------------
 // reset_x_netlist.f : models and bench of the netlist reset run
 // ---------------------------------------------------------------------------
-build/eco/src/tb/models/fakeram_256x128.sv
-build/eco/src/tb/models/fakeram7_256x32.sv
-build/eco/src/tb/reset_x/reset_x_tb.sv
+build/pause/src/tb/models/fakeram_256x128.sv
+build/pause/src/tb/models/fakeram7_256x32.sv
+build/pause/src/tb/reset_x/reset_x_tb.sv
diff -ruN a/tb/reset_x/reset_x_rtl.f b/tb/reset_x/reset_x_rtl.f
--- a/tb/reset_x/reset_x_rtl.f
+++ b/tb/reset_x/reset_x_rtl.f
@@ -1,7 +1,7 @@
 // ---------------------------------------------------------------------------
 // reset_x_rtl.f : models and bench of the RTL reset run
 // ---------------------------------------------------------------------------
-build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv
-build/eco/src/tb/models/fakeram_256x128.sv
-build/eco/src/tb/models/fakeram7_256x32.sv
-build/eco/src/tb/reset_x/reset_x_tb.sv
+build/pause/src/tb/models/ICGx1_ASAP7_75t_L.sv
+build/pause/src/tb/models/fakeram_256x128.sv
+build/pause/src/tb/models/fakeram7_256x32.sv
+build/pause/src/tb/reset_x/reset_x_tb.sv
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -3,8 +3,8 @@
 # run_bench.sh : build the testbench and run every run
 # ---------------------------------------------------------------------------
 #
-# Run from the project root, on the release 1.1 copy:
-#   build/eco/src/tb/run_bench.sh [--sim verilator|command] [RUN ...]
+# Run from the project root, on the release 1.4 copy:
+#   build/pause/src/tb/run_bench.sh [--sim verilator|command] [RUN ...]
 # RUN is a run's plusargs without the plus signs, for example "test=random seed=1".
 # --sim command runs the event-driven simulator whose command line, taking
 # -f FILELIST and plusargs, is given in SIM_CMD (tools/tools.mk sets it).
@@ -17,9 +17,9 @@
     shift 2
 fi
 
-period_ns=0.903
-bench_dir=${BENCH_DIR:-build/eco/bench}
-file_list=build/eco/src/tb/genk_ae_tb.f
+period_ns=0.857
+bench_dir=${BENCH_DIR:-build/pause/bench}
+file_list=${FILE_LIST:-build/pause/src/tb/genk_ae_tb.f}
 
 # ---------------------------------------------------------------------------
 # Runs
@@ -36,7 +36,7 @@
 test=stalled_tap
 test=req_gap
 test=random seed=1
-test=saturated"
+test=saturated then=pause"
 
 if [ $# -gt 0 ]; then
     runs=$(printf '%s\n' "$@")
@@ -77,7 +77,7 @@
 failed=0
 rm -f "$log_dir/failed"
 total_start=$(date +%s.%N)
-printf '%-22s %-10s %8s  %s\n' run simulator seconds result
+printf '%-26s %-10s %8s  %s\n' run simulator seconds result
 echo "$runs" | while read -r run; do
     [ -n "$run" ] || continue
     name=$(echo "$run" | tr ' ' ',')
@@ -100,7 +100,7 @@
         result="FAIL: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
         echo "$name" >> "$log_dir/failed"
     fi
-    printf '%-22s %-10s %8.2f  %s\n' "$name" "$simulator" "$(awk "BEGIN { print $end - $start }")" "$result"
+    printf '%-26s %-10s %8.2f  %s\n' "$name" "$simulator" "$(awk "BEGIN { print $end - $start }")" "$result"
     grep '^FIGURE ' "$log" | sed 's/^/    /'
 done
 total_end=$(date +%s.%N)
