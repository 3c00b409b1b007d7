diff -ruN a/tb/reset_x/reset_x_tb.sv b/tb/reset_x/reset_x_tb.sv
--- a/tb/reset_x/reset_x_tb.sv
+++ b/tb/reset_x/reset_x_tb.sv
@@ -119,6 +119,7 @@
   int     accesses     = 0;
   int     errors       = 0;
   int     flag_reads   = 0;
+  int     ctrl_reads   = 0;
   bit     verdict      = 1'b0;
 
   function automatic void fail(input string what);
@@ -296,6 +297,17 @@
   // SATURATED must read known after every reset, and 0 after a core reset.
   // The first accesses after a core reset may end with PSLVERR while the
   // release crosses into the APB domain, so they are repeated.
+  // CTRL read back with both bits known and as expected
+  task automatic check_ctrl(input logic [1:0] expected);
+    apb_access(1'b0, CTRL, '0);
+    if (!answered || answer_error !== 1'b0)
+      fail($sformatf("CTRL read ended with PSLVERR %b", answer_error));
+    if (answer_data[1:0] !== expected)
+      fail($sformatf("CTRL reads %b after %s, expected %b", answer_data[1:0], last_reset, expected));
+    $display("CTRL %b after %s", answer_data[1:0], last_reset);
+    ctrl_reads++;
+  endtask
+
   task automatic check_saturated(input bit core);
     int tries = 0;
 
@@ -376,6 +388,17 @@
     repeat (60) @(negedge clk);
     apb_access(1'b0, STATUS, '0);
     check_saturated(1'b1);
+    check_ctrl(2'b00);
+
+    // pause_clamped: cleared by a core reset, kept by an APB reset alone
+    apb_access(1'b1, CTRL, 32'h3);
+    core_reset(24, "rst_n alone, pause_clamped set");
+    repeat (60) @(negedge clk);
+    check_ctrl(2'b00);
+    apb_access(1'b1, CTRL, 32'h3);
+    apb_reset(6, "presetn alone, pause_clamped set");
+    repeat (60) @(negedge clk);
+    check_ctrl(2'b11);
 
     $display("outputs at start    %s", start_state);
     $display("clk edges checked   %0d", core_checked);
@@ -385,6 +408,7 @@
     $display("tap transfers       %0d", transfers);
     $display("APB accesses        %0d (%0d with PSLVERR)", accesses, errors);
     $display("SATURATED reads     %0d, known after every reset and 0 after each core reset", flag_reads);
+    $display("CTRL reads          %0d, pause_clamped known, 0 after a core reset, kept by an APB reset", ctrl_reads);
     $display("not judged          pt_out_data, copied through the same stages as pt_out_valid");
     $display("not judged          prdata of other reads, partly from the store, which has no reset");
     $display("not judged          scan_out, defined in scan shift only (tied low in the RTL, chain ends in the netlist)");
