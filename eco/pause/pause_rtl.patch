diff -ruN a/rtl/ae_regs.sv b/rtl/ae_regs.sv
--- a/rtl/ae_regs.sv
+++ b/rtl/ae_regs.sv
@@ -106,6 +106,7 @@
   // ===========================================================================
 
   logic        enable_q;
+  logic        pause_clamped_q;
   logic [14:0] step_q;
   logic [7:0]  schedule_q;
   logic [10:0] req_lead_q;
@@ -120,6 +121,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pause_clamped_q <= 1'b0;
+    end else if (write && (word == CTRL) && bus_strb[0]) begin
+      pause_clamped_q <= bus_wdata[1];
+    end
+  end
+
   // STEP fields sit in separate bytes, so each byte enables its own field
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -404,7 +413,7 @@
       read_value = metric_flat[32*word[2:0] +: 32];
     end else begin
       case (word)
-        CTRL:         read_value = {31'd0, enable_q};
+        CTRL:         read_value = {30'd0, pause_clamped_q, enable_q};
         STATUS:       read_value = {25'd0, st_req_lane, upd_busy, st_reader_busy, st_burst_open, st_req_pending};
         STEP:         read_value = {11'd0, step_q[14:10], 3'd0, step_q[9:5], 3'd0, step_q[4:0]};
         SCHEDULE:     read_value = {24'd0, schedule_q};
@@ -451,6 +460,7 @@
   logic        err_base;
   logic [7:0]  rdata_low;
   logic        err_next;
+  logic [7:0]  saturated_flags;
 
   // Writes, unmapped addresses and failed store accesses read 0
   always_comb begin
@@ -481,7 +491,8 @@
     .rdata_base   (rdata_base[7:0]),
     .err_base     (err_base),
     .rdata_next   (rdata_low),
-    .err_next     (err_next)
+    .err_next     (err_next),
+    .flags        (saturated_flags)
   );
 
   always_ff @(posedge rdata_clk) begin
@@ -507,7 +518,8 @@
   assign cfg_step_cursor = step_q[4:0];
   assign cfg_step_ffe    = step_q[9:5];
   assign cfg_step_phase  = step_q[14:10];
-  assign cfg_schedule    = schedule_q;
+  // Paused lanes leave the schedule here; SCHEDULE still reads as written
+  assign cfg_schedule    = schedule_q & ~(saturated_flags & {8{pause_clamped_q}});
   assign cfg_req_lead    = req_lead_q;
   assign cfg_timeout     = timeout_q;
 
diff -ruN a/rtl/ae_saturated.sv b/rtl/ae_saturated.sv
--- a/rtl/ae_saturated.sv
+++ b/rtl/ae_saturated.sv
@@ -25,7 +25,10 @@
   input  logic [7:0]  rdata_base,
   input  logic        err_base,
   output logic [7:0]  rdata_next,
-  output logic        err_next
+  output logic        err_next,
+
+  // flags for the request schedule
+  output logic [7:0]  flags
 );
 
   localparam logic [9:0] SATURATED = 10'h00C;
@@ -59,6 +62,8 @@
   assign rdata_next = rdata_base | ((selected && !bus_write && !rst) ? flags_q : 8'd0);
   assign err_next   = err_base && !selected;
 
+  assign flags = flags_q;
+
   // Set wins against clear
   for (genvar l = 0; l < 8; l++) begin : g_set_wins
     assert property (@(posedge clk) disable iff (rst) (set[l] && clear[l]) |=> flags_q[l])
