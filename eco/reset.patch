# ------------------------------------------------------------------
# reset.patch    Release 1.3 stream handshakes low in core reset
# ------------------------------------------------------------------

--- a/rtl/gather.sv
+++ b/rtl/gather.sv
@@ -7,6 +7,7 @@
 (
     input  logic              clk,
     input  logic              reset,
+    input  logic              released,
     input  logic              test_enable,
 
     // Drain side of the index buffer
@@ -70,6 +71,7 @@
     payload_loader u_payload_loader (
         .clk              (clk),
         .reset            (reset),
+        .released         (released),
         .test_enable      (test_enable),
         .descriptor_valid (descriptor_valid),
         .descriptor       (descriptor),
@@ -356,6 +358,7 @@
     gather_output u_output (
         .clk          (clk),
         .reset        (reset),
+        .released     (released),
         .test_enable  (test_enable),
         .beat_valid   (beat_valid),
         .beat_data    (beat_data),
--- a/rtl/gather_output.sv
+++ b/rtl/gather_output.sv
@@ -5,6 +5,7 @@
 module gather_output (
     input  logic         clk,
     input  logic         reset,
+    input  logic         released,
     input  logic         test_enable,
 
     // Oldest complete beat of the reorder buffer
@@ -24,6 +25,7 @@
     output logic         gather_last
 );
 
+    logic         output_valid_q;
     logic         output_valid;
     logic         skid_valid;
     logic [264:0] skid_beat;
@@ -41,15 +43,19 @@
 
     // gather_ready reaches only the two valid flags and the enable of the
     // output clock gate, never the data flip-flops.
+    // No beat is offered while the core is in reset, so none is taken on
+    // the edge that resets the core.
+    assign output_valid = output_valid_q && released;
+
     assign output_load = (!output_valid || gather_ready) && (skid_valid || beat_pop);
 
     always_ff @(posedge clk) begin
         if (reset) begin
-            output_valid <= 1'b0;
-            skid_valid   <= 1'b0;
+            output_valid_q <= 1'b0;
+            skid_valid     <= 1'b0;
         end else begin
-            output_valid <= skid_valid || beat_pop || (output_valid && !gather_ready);
-            skid_valid   <= output_valid && !gather_ready && (skid_valid || beat_pop);
+            output_valid_q <= skid_valid || beat_pop || (output_valid && !gather_ready);
+            skid_valid     <= output_valid && !gather_ready && (skid_valid || beat_pop);
         end
     end
 
--- a/rtl/payload_loader.sv
+++ b/rtl/payload_loader.sv
@@ -7,6 +7,7 @@
 (
     input  logic              clk,
     input  logic              reset,
+    input  logic              released,
     input  logic              test_enable,
 
     // Batch being loaded
@@ -39,6 +40,7 @@
     // Beat and column count
     // ------------------------------------------------------------------
 
+    logic       ready_q;
     logic       ready;
     logic [1:0] column;
     logic [6:0] beat;
@@ -56,6 +58,9 @@
     logic [3:0] loaded_next;
     logic [1:0] column_next;
 
+    // Ready is low while the core is in reset, at the port and inside, so
+    // no beat is taken on the edge that resets the core.
+    assign ready          = ready_q && released;
     assign accept         = load_valid && ready;
     assign size_minus_one = 9'(descriptor.size - 10'd1);
     assign last_column    = 2'(descriptor.columns - 3'd1);
@@ -80,14 +85,14 @@
     // at most every other cycle, which keeps its first beat within 12 cycles.
     always_ff @(posedge clk) begin
         if (reset) begin
-            ready         <= 1'b0;
+            ready_q       <= 1'b0;
             column        <= 2'd0;
             beat          <= 7'd0;
             loaded        <= 4'b0000;
             framing_pulse <= 1'b0;
             pause         <= 1'b0;
         end else begin
-            ready         <= descriptor_valid && !column_end && !pause && !loaded_next[column_next];
+            ready_q       <= descriptor_valid && !column_end && !pause && !loaded_next[column_next];
             pause         <= column_end;
             column        <= column_next;
             loaded        <= loaded_next;
--- a/rtl/run_buffer.sv
+++ b/rtl/run_buffer.sv
@@ -9,6 +9,7 @@
 ) (
     input  logic                         clk,
     input  logic                         reset,
+    input  logic                         released,
     input  logic                         test_enable,
 
     // Configuration
@@ -46,6 +47,7 @@
     // Port stage
     // ------------------------------------------------------------------
 
+    logic        run_ready_q;
     logic        transfer;
     logic        at_first;
     logic [9:0]  batch_left;
@@ -63,7 +65,12 @@
     logic [2:0]  sample_columns;
     logic        capture_clock;
 
-    assign transfer = run_valid & run_ready;
+    // The port and every use inside see the register low while the core
+    // is in reset, so no record is taken on the edge that resets the core.
+    // The synchronizer's register gates it, since the test bypass of the
+    // reset would make a path from pin to pin in test mode.
+    assign run_ready = run_ready_q & released;
+    assign transfer  = run_valid & run_ready;
 
     // A first record needs a free half and room for its descriptor, with
     // no descriptor push still on its way. After an APB reset alone it
@@ -74,7 +81,7 @@
                     & !load_descriptor_valid
                     & !(capture_valid & capture_first);
 
-    // run_ready is a register, so it is set a cycle ahead. When the record
+    // run_ready comes from a register, so it is set a cycle ahead. When the record
     // in flight may open a batch, ready waits a cycle and looks again.
     always_comb begin
         if (!transfer)
@@ -87,13 +94,13 @@
 
     always_ff @(posedge clk) begin
         if (reset) begin
-            run_ready     <= 1'b0;
+            run_ready_q   <= 1'b0;
             at_first      <= 1'b1;
             claim_half    <= 1'b0;
             half_claimed  <= 2'b00;
             capture_valid <= 1'b0;
         end else begin
-            run_ready     <= config_valid & ready_next;
+            run_ready_q   <= config_valid & ready_next;
             capture_valid <= transfer;
 
             if (transfer && at_first)
--- a/rtl/sort_slice.sv
+++ b/rtl/sort_slice.sv
@@ -70,6 +70,7 @@
     // ------------------------------------------------------------------
 
     logic core_reset;
+    logic core_released;
     logic apb_reset;
     logic apb_released;
     logic core_reset_pclk;
@@ -80,7 +81,7 @@
         .reset_n_in (rst_n),
         .test_mode  (test_mode),
         .reset      (core_reset),
-        .released   ()
+        .released   (core_released)
     );
 
     reset_sync u_apb_reset_sync (
@@ -174,6 +175,7 @@
     ) u_run_buffer (
         .clk                   (clk),
         .reset                 (core_reset),
+        .released              (core_released),
         .test_enable           (scan_en),
         .config_valid          (config_valid),
         .config_size           (config_size),
@@ -221,6 +223,7 @@
     tie_resolver u_tie_resolver (
         .clk                (clk),
         .reset              (core_reset),
+        .released           (core_released),
         .test_enable        (scan_en),
         .record_valid       (record_valid),
         .record_ready       (record_ready),
@@ -276,6 +279,7 @@
     gather u_gather (
         .clk                   (clk),
         .reset                 (core_reset),
+        .released              (core_released),
         .test_enable           (scan_en),
         .drain_valid           (drain_valid),
         .drain_descriptor      (drain_descriptor),
--- a/rtl/tie_resolver.sv
+++ b/rtl/tie_resolver.sv
@@ -7,6 +7,7 @@
 (
     input  logic              clk,
     input  logic              reset,
+    input  logic              released,
     input  logic              test_enable,
 
     // Merged records
@@ -293,20 +294,24 @@
     logic [3:0]  sent_count;
     logic        request_previous;
     logic        request_load;
+    logic        suffix_req_valid_q;
 
+    // A request is not offered while the core is in reset, so none is
+    // taken on the edge that resets the core.
+    assign suffix_req_valid = suffix_req_valid_q & released;
     assign request_load = state == STATE_REQUEST & !suffix_req_valid & request_index < group_count;
 
     always_ff @(posedge clk) begin
         if (reset) begin
-            suffix_req_valid <= 1'b0;
-            request_previous <= 1'b0;
-            request_index    <= 4'd0;
-            sent_count       <= 4'd0;
+            suffix_req_valid_q <= 1'b0;
+            request_previous   <= 1'b0;
+            request_index      <= 4'd0;
+            sent_count         <= 4'd0;
         end else begin
             if (suffix_req_valid)
-                suffix_req_valid <= !suffix_req_ready;
+                suffix_req_valid_q <= !suffix_req_ready;
             else
-                suffix_req_valid <= request_load;
+                suffix_req_valid_q <= request_load;
 
             request_previous <= suffix_req_valid;
 
@@ -348,13 +353,19 @@
     logic [9:0]  unmatched;
     logic [79:0] insert_key;
 
+    // Responses are refused while the core is in reset, so none is taken
+    // on the edge that resets the core.
+    logic suffix_rsp_ready_q;
+
+    assign suffix_rsp_ready = suffix_rsp_ready_q & released;
+
     always_ff @(posedge clk) begin
         if (reset) begin
-            suffix_rsp_ready <= 1'b0;
-            response_valid   <= 1'b0;
+            suffix_rsp_ready_q <= 1'b0;
+            response_valid     <= 1'b0;
         end else begin
-            suffix_rsp_ready <= 1'b1;
-            response_valid   <= suffix_rsp_valid & suffix_rsp_ready;
+            suffix_rsp_ready_q <= 1'b1;
+            response_valid     <= suffix_rsp_valid & suffix_rsp_ready;
         end
     end
 
