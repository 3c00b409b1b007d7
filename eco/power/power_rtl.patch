diff -ruN a/rtl/ae_capture.sv b/rtl/ae_capture.sv
--- a/rtl/ae_capture.sv
+++ b/rtl/ae_capture.sv
@@ -104,10 +104,24 @@
     port_valid_q <= cap_valid && !rst;
     port_first_q <= cap_first;
     port_lane_q  <= cap_lane;
-    port_data_q  <= cap_data;
     req_seen_q   <= req_q;
   end
 
+  // The data word is read only behind port_valid_q, so its register loads
+  // only with cap_valid high and keeps its clock off on idle cycles.
+  logic port_clk;
+
+  ae_clock_gate u_port_gate (
+    .clk         (clk),
+    .enable      (cap_valid),
+    .test_enable (scan_en),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge port_clk) begin
+    port_data_q <= cap_data;
+  end
+
   // ===========================================================================
   // Accepted-word rule
   // ===========================================================================
diff -ruN a/rtl/ae_coef_store.sv b/rtl/ae_coef_store.sv
--- a/rtl/ae_coef_store.sv
+++ b/rtl/ae_coef_store.sv
@@ -240,12 +240,13 @@
   end
 
   ae_sram_narrow u_ram (
-    .clk   (clk),
-    .ce    (ram_ce_q),
-    .we    (ram_we_q),
-    .addr  (ram_addr_q),
-    .wdata ({8'h00, ram_wdata_q}),
-    .rdata (ram_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (ram_ce_q),
+    .we      (ram_we_q),
+    .addr    (ram_addr_q),
+    .wdata   ({8'h00, ram_wdata_q}),
+    .rdata   (ram_rdata)
   );
 
   // ===========================================================================
diff -ruN a/rtl/ae_sram_narrow.sv b/rtl/ae_sram_narrow.sv
--- a/rtl/ae_sram_narrow.sv
+++ b/rtl/ae_sram_narrow.sv
@@ -4,6 +4,7 @@
 
 module ae_sram_narrow (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -11,8 +12,19 @@
   output logic [31:0] rdata
 );
 
+  logic macro_clk;
+
+  // The macro sees an edge only in a cycle that accesses it. Both users
+  // drive ce from a register, so the enable has a whole cycle to settle.
+  ae_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/ae_sram_wide.sv b/rtl/ae_sram_wide.sv
--- a/rtl/ae_sram_wide.sv
+++ b/rtl/ae_sram_wide.sv
@@ -4,6 +4,7 @@
 
 module ae_sram_wide (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -11,8 +12,19 @@
   output logic [127:0] rdata
 );
 
+  logic macro_clk;
+
+  // The macro sees an edge only in a cycle that accesses it. Both users
+  // drive ce from a register, so the enable has a whole cycle to settle.
+  ae_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/genk_ae.sv b/rtl/genk_ae.sv
--- a/rtl/genk_ae.sv
+++ b/rtl/genk_ae.sv
@@ -170,21 +170,23 @@
 
   for (genvar b = 0; b < 4; b++) begin : g_bank
     ae_sram_wide u_sample_bank (
-      .clk   (clk),
-      .ce    (bank_ce[b]),
-      .we    (bank_we[b]),
-      .addr  (bank_addr[8*b +: 8]),
-      .wdata (bank_wsamples[128*b +: 128]),
-      .rdata (bank_rsamples[128*b +: 128])
+      .clk     (clk),
+      .scan_en (scan_en),
+      .ce      (bank_ce[b]),
+      .we      (bank_we[b]),
+      .addr    (bank_addr[8*b +: 8]),
+      .wdata   (bank_wsamples[128*b +: 128]),
+      .rdata   (bank_rsamples[128*b +: 128])
     );
 
     ae_sram_narrow u_decision_bank (
-      .clk   (clk),
-      .ce    (bank_ce[b]),
-      .we    (bank_we[b]),
-      .addr  (bank_addr[8*b +: 8]),
-      .wdata (bank_wdecisions[32*b +: 32]),
-      .rdata (bank_rdecisions[32*b +: 32])
+      .clk     (clk),
+      .scan_en (scan_en),
+      .ce      (bank_ce[b]),
+      .we      (bank_we[b]),
+      .addr    (bank_addr[8*b +: 8]),
+      .wdata   (bank_wdecisions[32*b +: 32]),
+      .rdata   (bank_rdecisions[32*b +: 32])
     );
   end
 
