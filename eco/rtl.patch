# ------------------------------------------------------------------
# rtl.patch    Release 1.1 report status RTL change
# ------------------------------------------------------------------

--- a/rtl/report_crossing.sv
+++ b/rtl/report_crossing.sv
@@ -11,6 +11,7 @@
     input  logic          apb_reset_clk,
     input  logic          report_valid,
     input  batch_report_t report,
+    input  logic          framing_error,
 
     // APB side
     input  logic          pclk,
@@ -20,14 +21,21 @@
     output batch_report_t report_held
 );
 
-    logic          send_reset;
-    logic          request_toggle;
-    logic          acknowledge_sync;
-    logic          latest_full;
-    logic          in_flight;
-    logic          launch;
-    batch_report_t latest;
-    batch_report_t transfer;
+    // The framing count is the report's low byte. It is sent live and
+    // not kept with the latest report.
+    localparam int REPORT_BITS = $bits(batch_report_t);
+    localparam int COUNT_BITS  = 8;
+
+    logic                              send_reset;
+    logic                              request_toggle;
+    logic                              acknowledge_sync;
+    logic                              status_pending;
+    logic                              report_made;
+    logic                              in_flight;
+    logic                              launch;
+    logic [REPORT_BITS-1:COUNT_BITS]   latest;
+    batch_report_t                     transfer;
+    logic                              transfer_made;
 
     logic          receive_reset;
     logic          request_sync;
@@ -40,21 +48,30 @@
 
     assign send_reset = core_reset || apb_reset_clk;
     assign in_flight  = request_toggle != acknowledge_sync;
-    assign launch     = latest_full && !in_flight && !send_reset;
+    assign launch     = status_pending && !in_flight && !send_reset;
 
     // Latest report, replaced by a newer one before it is sent
     always_ff @(posedge clk) begin
         if (report_valid)
-            latest <= report;
+            latest <= report[REPORT_BITS-1:COUNT_BITS];
     end
 
-    // A report made during an APB reset waits here and is sent after it. A
-    // core reset drops a waiting report with the rest of the core state.
+    // Report made since the core reset
     always_ff @(posedge clk) begin
         if (core_reset)
-            latest_full <= 1'b0;
+            report_made <= 1'b0;
+        else if (report_valid)
+            report_made <= 1'b1;
+    end
+
+    // The status is sent again after a reset of either side, a report or a
+    // framing error. A request in the cycle of a launch keeps the flag set,
+    // because the launch takes the values from before it.
+    always_ff @(posedge clk) begin
+        if (send_reset)
+            status_pending <= 1'b1;
         else
-            latest_full <= report_valid || (latest_full && !launch);
+            status_pending <= report_valid || framing_error || (status_pending && !launch);
     end
 
     always_ff @(posedge clk) begin
@@ -66,8 +83,10 @@
 
     // Transfer register, stable until the acknowledge returns
     always_ff @(posedge clk) begin
-        if (launch)
-            transfer <= latest;
+        if (launch) begin
+            transfer      <= {latest, report.framing_errors};
+            transfer_made <= report_made;
+        end
     end
 
     sync_cell u_acknowledge_sync (
@@ -97,15 +116,20 @@
             acknowledge_toggle <= request_sync;
     end
 
-    // REPORT registers, qualified by the synchronized request
+    // REPORT_VALID, cleared by either reset
     always_ff @(posedge pclk) begin
-        if (apb_reset) begin
+        if (receive_reset)
             report_received <= 1'b0;
-            report_held     <= '0;
-        end else if (capture) begin
-            report_received <= 1'b1;
-            report_held     <= transfer;
-        end
+        else if (capture)
+            report_received <= transfer_made;
+    end
+
+    // REPORT registers and FRAMING, qualified by the synchronized request
+    always_ff @(posedge pclk) begin
+        if (apb_reset)
+            report_held <= '0;
+        else if (capture)
+            report_held <= transfer;
     end
 
 endmodule
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -74,6 +74,7 @@
 
     logic [7:0]    framing_count;
     logic [8:0]    framing_sum;
+    logic          framing_error;
     batch_report_t report;
 
     // ------------------------------------------------------------------
@@ -175,6 +176,8 @@
     // Framing error count
     // ------------------------------------------------------------------
 
+    assign framing_error = run_framing_error || load_framing_error;
+
     assign framing_sum = {1'b0, framing_count}
                        + {8'd0, run_framing_error}
                        + {8'd0, load_framing_error};
@@ -202,6 +205,7 @@
         .apb_reset_clk   (apb_reset_clk),
         .report_valid    (report_valid),
         .report          (report),
+        .framing_error   (framing_error),
         .pclk            (pclk),
         .apb_reset       (apb_reset),
         .core_reset_pclk (core_reset_pclk),
