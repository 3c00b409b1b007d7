diff -ruN a/rtl/ae_clamp_event.sv b/rtl/ae_clamp_event.sv
--- a/rtl/ae_clamp_event.sv
+++ b/rtl/ae_clamp_event.sv
@@ -0,0 +1,30 @@
+// ---------------------------------------------------------------------------
+// ae_clamp_event.sv : clamped state write as its tap word is taken
+// ---------------------------------------------------------------------------
+
+// Kept as a module of its own, so that its gates can be added to a layout in
+// front of the registers that it feeds.
+module ae_clamp_event (
+  input  logic        write_clk,
+  input  logic [32:23] sum_top,
+  input  logic        push_taken,
+  output logic        clamped
+);
+
+  logic high;
+  logic low;
+  logic clamped_q;
+
+  assign high = !sum_top[32] && (sum_top[31:23] != 9'h000);
+  assign low  = sum_top[32] && (sum_top[31:23] != 9'h1FF);
+
+  // Loaded with the store write's data, and held while its tap word waits
+  always_ff @(posedge write_clk) begin
+    clamped_q <= high || low;
+  end
+
+  // The pulse comes when the tap port takes the word, so that a clear that
+  // completes before the word is offered never hides the clamp.
+  assign clamped = push_taken && clamped_q;
+
+endmodule
diff -ruN a/rtl/ae_regs.sv b/rtl/ae_regs.sv
--- a/rtl/ae_regs.sv
+++ b/rtl/ae_regs.sv
@@ -52,7 +52,11 @@
   input  logic [2:0]      st_req_lane,
   input  logic            st_reader_busy,
   input  logic            upd_busy,
-  input  logic [8*32-1:0] metric_flat
+  input  logic [8*32-1:0] metric_flat,
+
+  // clamped state writes
+  input  logic            upd_clamped,
+  input  logic [2:0]      upd_lane
 );
 
   // ===========================================================================
@@ -443,20 +447,48 @@
     .gated_clk   (rdata_clk)
   );
 
+  logic [31:0] rdata_base;
+  logic        err_base;
+  logic [7:0]  rdata_low;
+  logic        err_next;
+
   // Writes, unmapped addresses and failed store accesses read 0
-  always_ff @(posedge rdata_clk) begin
+  always_comb begin
     if (rst) begin
-      rdata_q <= '0;
-      err_q   <= 1'b0;
+      rdata_base = '0;
+      err_base   = 1'b0;
     end else if (finish_store) begin
-      rdata_q <= (apb_we_q || apb_err) ? 32'd0 : {{8{apb_rdata[23]}}, apb_rdata};
-      err_q   <= apb_err;
+      rdata_base = (apb_we_q || apb_err) ? 32'd0 : {{8{apb_rdata[23]}}, apb_rdata};
+      err_base   = apb_err;
     end else begin
-      rdata_q <= (bus_write || !mapped) ? 32'd0 : read_value;
-      err_q   <= !mapped;
+      rdata_base = (bus_write || !mapped) ? 32'd0 : read_value;
+      err_base   = !mapped;
     end
   end
 
+  // SATURATED, read and cleared in front of the data and error registers
+  ae_saturated u_saturated (
+    .clk          (clk),
+    .rst          (rst),
+    .clamped      (upd_clamped),
+    .clamped_lane (upd_lane),
+    .bus_req      (bus_req),
+    .bus_write    (bus_write),
+    .bus_word     (word),
+    .bus_wdata    (bus_wdata[7:0]),
+    .bus_strb     (bus_strb[0]),
+    .store_busy   (apb_req_q),
+    .rdata_base   (rdata_base[7:0]),
+    .err_base     (err_base),
+    .rdata_next   (rdata_low),
+    .err_next     (err_next)
+  );
+
+  always_ff @(posedge rdata_clk) begin
+    rdata_q <= {rdata_base[31:8], rdata_low};
+    err_q   <= err_next;
+  end
+
   // ===========================================================================
   // Outputs
   // ===========================================================================
diff -ruN a/rtl/ae_saturated.sv b/rtl/ae_saturated.sv
--- a/rtl/ae_saturated.sv
+++ b/rtl/ae_saturated.sv
@@ -0,0 +1,68 @@
+// ---------------------------------------------------------------------------
+// ae_saturated.sv : sticky saturation flags and their read path
+// ---------------------------------------------------------------------------
+
+// The module sits in front of the D pins of the read-data and error
+// registers, so the read of SATURATED is added to the read path of release
+// 1.0 without changing it.
+module ae_saturated (
+  input  logic        clk,
+  input  logic        rst,
+
+  // clamped state writes
+  input  logic        clamped,
+  input  logic [2:0]  clamped_lane,
+
+  // register access
+  input  logic        bus_req,
+  input  logic        bus_write,
+  input  logic [9:0]  bus_word,
+  input  logic [7:0]  bus_wdata,
+  input  logic        bus_strb,
+  input  logic        store_busy,
+
+  // read-data and error registers
+  input  logic [7:0]  rdata_base,
+  input  logic        err_base,
+  output logic [7:0]  rdata_next,
+  output logic        err_next
+);
+
+  localparam logic [9:0] SATURATED = 10'h00C;
+
+  logic       selected;
+  logic [7:0] set;
+  logic [7:0] clear;
+  logic [7:0] flags_q;
+
+  assign selected = bus_req && (bus_word == SATURATED) && !store_busy;
+
+  // Write one to clear; a set in the same cycle wins
+  always_comb begin
+    for (int l = 0; l < 8; l++) begin
+      set[l]   = clamped && (clamped_lane == 3'(l));
+      clear[l] = selected && bus_write && bus_strb && bus_wdata[l];
+    end
+  end
+
+  // The flags sit on the free-running clock, since no clock gate of the
+  // register file opens for a set, a clear and a reset alike.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      flags_q <= '0;
+    end else begin
+      flags_q <= set | (flags_q & ~clear);
+    end
+  end
+
+  // Before the data and error registers
+  assign rdata_next = rdata_base | ((selected && !bus_write && !rst) ? flags_q : 8'd0);
+  assign err_next   = err_base && !selected;
+
+  // Set wins against clear
+  for (genvar l = 0; l < 8; l++) begin : g_set_wins
+    assert property (@(posedge clk) disable iff (rst) (set[l] && clear[l]) |=> flags_q[l])
+      else $error("SATURATED bit %0d: a clear won against a set", l);
+  end
+
+endmodule
diff -ruN a/rtl/ae_update.sv b/rtl/ae_update.sv
--- a/rtl/ae_update.sv
+++ b/rtl/ae_update.sv
@@ -43,7 +43,8 @@
   output logic [9:0]         tp_value,
   input  logic               tp_full,
 
-  output logic               ev_burst_done
+  output logic               ev_burst_done,
+  output logic               upd_clamped
 );
 
   // Index LAGS of the work list stands for the phase state at store index 31
@@ -349,6 +350,18 @@
     push_value_q <= tap_rounded;
   end
 
+  // Clamped state, flagged when its tap word is taken
+  logic push_taken;
+
+  assign push_taken = push_q && !tp_full;
+
+  ae_clamp_event u_clamp_event (
+    .write_clk  (write_clk),
+    .sum_top    (sum_q[32:23]),
+    .push_taken (push_taken),
+    .clamped    (upd_clamped)
+  );
+
   // ===========================================================================
   // Tap push and completion
   // ===========================================================================
diff -ruN a/rtl/genk_ae.sv b/rtl/genk_ae.sv
--- a/rtl/genk_ae.sv
+++ b/rtl/genk_ae.sv
@@ -359,6 +359,7 @@
   logic [7:0]          tp_addr;
   logic [9:0]          tp_value;
   logic                tp_full;
+  logic                upd_clamped;
 
   ae_update #(.LAGS(LAGS)) u_update (
     .clk             (clk),
@@ -388,7 +389,8 @@
     .tp_addr         (tp_addr),
     .tp_value        (tp_value),
     .tp_full         (tp_full),
-    .ev_burst_done   (ev_burst_done)
+    .ev_burst_done   (ev_burst_done),
+    .upd_clamped     (upd_clamped)
   );
 
   ae_coef_store u_coef_store (
@@ -476,7 +478,9 @@
     .st_req_lane     (st_req_lane),
     .st_reader_busy  (st_reader_busy),
     .upd_busy        (upd_busy),
-    .metric_flat     (metric_flat)
+    .metric_flat     (metric_flat),
+    .upd_clamped     (upd_clamped),
+    .upd_lane        (upd_lane)
   );
 
   ae_apb_bridge u_apb_bridge (
